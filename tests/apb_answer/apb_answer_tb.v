`timescale 1ps/100fs
// Core answer held across the APB crossing through a core reset
module apb_answer_tb;

    localparam [11:0] HOST_TIMEOUT   = 12'h208;
    localparam        RESET_LOW_PS   = 15500;
    localparam        FIRST_OFFSET   = 8000;
    localparam        OFFSET_STEP    = 600;
    localparam        OFFSET_COUNT   = 41;
    localparam        ACCESS_LIMIT   = 200;
    localparam        RUN_LIMIT_PS   = 40000000;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;

    // 909 ps and 5 ns. The pclk edges sit on half picoseconds, so they never meet a clk edge
    // and the order of the two domains at every edge is fixed by the clocks alone.
    always begin
        #454 clk = 1'b1;
        #455 clk = 1'b0;
    end

    initial begin
        #1234.5;
        forever #2500 pclk = ~pclk;
    end

    // APB master
    reg  [11:0]  apb_paddr = 12'd0;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [31:0]  apb_pwdata = 32'd0;
    reg  [3:0]   apb_pstrb = 4'd0;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    wire         w_in_ready;
    wire         w_in_np_credit;
    wire         w_out_valid;
    wire         w_out_sop;
    wire         w_out_eop;
    wire [1:0]   w_out_port;
    wire [127:0] w_out_hdr;
    wire [511:0] w_out_data;
    wire [3:0]   w_contain;
    wire         e_req_valid;
    wire         e_req_sop;
    wire         e_req_eop;
    wire [1:0]   e_req_port;
    wire [127:0] e_req_hdr;
    wire [511:0] e_req_data;
    wire [31:0]  e_req_prefix;
    wire         e_cpl_ready;
    wire         e_hreq_ready;
    wire         e_scpl_valid;
    wire [1:0]   e_scpl_port;
    wire [127:0] e_scpl_hdr;
    wire         ras_err_cor;
    wire         ras_err_nonfatal;
    wire         ras_err_fatal;
    wire         ras_irq;
    wire [3:0]   ras_contained;
    wire [15:0]  scan_out;

    waterbuck_dpc u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .scan_en         (1'b0),
        .scan_in         (16'd0),
        .scan_out        (scan_out),
        .w_in_valid      (1'b0),
        .w_in_ready      (w_in_ready),
        .w_in_sop        (1'b0),
        .w_in_eop        (1'b0),
        .w_in_port       (2'd0),
        .w_in_hdr        (128'd0),
        .w_in_data       (512'd0),
        .w_in_prefix     (32'd0),
        .w_in_ecrc       (32'd0),
        .w_in_np_credit  (w_in_np_credit),
        .w_out_valid     (w_out_valid),
        .w_out_ready     (1'b1),
        .w_out_sop       (w_out_sop),
        .w_out_eop       (w_out_eop),
        .w_out_port      (w_out_port),
        .w_out_hdr       (w_out_hdr),
        .w_out_data      (w_out_data),
        .w_contain       (w_contain),
        .e_req_valid     (e_req_valid),
        .e_req_ready     (1'b1),
        .e_req_sop       (e_req_sop),
        .e_req_eop       (e_req_eop),
        .e_req_port      (e_req_port),
        .e_req_hdr       (e_req_hdr),
        .e_req_data      (e_req_data),
        .e_req_prefix    (e_req_prefix),
        .e_cpl_valid     (1'b0),
        .e_cpl_ready     (e_cpl_ready),
        .e_cpl_sop       (1'b0),
        .e_cpl_eop       (1'b0),
        .e_cpl_port      (2'd0),
        .e_cpl_hdr       (128'd0),
        .e_cpl_data      (512'd0),
        .e_cpl_flushed   (1'b1),
        .e_hreq_valid    (1'b0),
        .e_hreq_ready    (e_hreq_ready),
        .e_hreq_port     (2'd0),
        .e_hreq_hdr      (128'd0),
        .e_hreq_data     (32'd0),
        .e_scpl_valid    (e_scpl_valid),
        .e_scpl_ready    (1'b1),
        .e_scpl_port     (e_scpl_port),
        .e_scpl_hdr      (e_scpl_hdr),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_pstrb       (apb_pstrb),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .ras_err_cor     (ras_err_cor),
        .ras_err_nonfatal(ras_err_nonfatal),
        .ras_err_fatal   (ras_err_fatal),
        .ras_irq         (ras_irq),
        .ras_contained   (ras_contained)
    );

    // Crossing probes
    wire        core_in_reset = (u_dut.core_rst_n === 1'b0);
    wire        ack           = u_dut.u_regs.ack;
    wire        ack_sync      = u_dut.u_regs.ack_sync;
    wire        request       = u_dut.u_regs.req;
    wire [32:0] answer        = {u_dut.u_regs.ack_error, u_dut.u_regs.ack_rdata};

    integer passed = 0;
    integer failed = 0;

    task report(input ok, input [8*96-1:0] what);
        begin
            if (ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", what);
            end
        end
    endtask

    // Answer monitor
    reg      watching = 1'b0;
    reg      holding = 1'b0;
    reg      acknowledged = 1'b0;
    realtime ack_rise_time = 0.0;
    reg      [32:0] last_answer;
    integer  changes_under_sync = 0;
    integer  changes_in_hold = 0;

    always @(posedge ack) begin
        holding = 1'b1;
        acknowledged = 1'b1;
        ack_rise_time = $realtime;
    end

    always @(negedge request) begin
        holding = 1'b0;
    end

    // A change in the time step of the acknowledge's rise is the answer being loaded
    always @(answer) begin
        if (watching && ack_sync !== 1'b0) begin
            changes_under_sync = changes_under_sync + 1;
            $display("  %0.3f ns: answer %h -> %h while ack_sync = %b (ack %b, req %b)",
                     $realtime / 1000.0, last_answer, answer, ack_sync, ack, request);
        end else if (watching && holding && $realtime > ack_rise_time) begin
            changes_in_hold = changes_in_hold + 1;
            $display("  %0.3f ns: answer %h -> %h after ack rose, before req fell (ack_sync %b)",
                     $realtime / 1000.0, last_answer, answer, ack_sync);
        end
        last_answer = answer;
    end

    // Where the core reset lands, taken at the edge on which the core enters reset
    reg [1:0] reset_place = 2'd0;
    reg       reset_seen = 1'b0;

    localparam [1:0] PLACE_BEFORE_ACK  = 2'd0;
    localparam [1:0] PLACE_BEFORE_SYNC = 2'd1;
    localparam [1:0] PLACE_UNDER_SYNC  = 2'd2;
    localparam [1:0] PLACE_AFTER       = 2'd3;

    always @(posedge clk) begin
        if (watching && core_in_reset && !reset_seen) begin
            reset_seen = 1'b1;
            if (!acknowledged) begin
                reset_place = PLACE_BEFORE_ACK;
            end else if (!holding) begin
                reset_place = PLACE_AFTER;
            end else if (ack_sync === 1'b1) begin
                reset_place = PLACE_UNDER_SYNC;
            end else begin
                reset_place = PLACE_BEFORE_SYNC;
            end
        end
    end

    function [255:0] place_name(input [1:0] place);
        case (place)
            PLACE_BEFORE_ACK:  place_name = "before ack";
            PLACE_BEFORE_SYNC: place_name = "after ack, before ack_sync";
            PLACE_UNDER_SYNC:  place_name = "while ack_sync high";
            default:           place_name = "after capture";
        endcase
    endfunction

    // One APB access. setup_edge marks the rising pclk edge that samples the setup phase.
    event    setup_edge;
    reg      [31:0] access_data;
    reg      access_error;
    reg      access_done;
    integer  wait_cycles;

    task apb_access(input write, input [11:0] address, input [31:0] data);
        begin
            @(posedge pclk);
            #100;
            apb_paddr = address;
            apb_pwrite = write;
            apb_pwdata = data;
            apb_pstrb = write ? 4'hF : 4'h0;
            apb_psel = 1'b1;
            @(posedge pclk);
            -> setup_edge;
            #100;
            apb_penable = 1'b1;
            wait_cycles = 0;
            @(posedge pclk);
            while (apb_pready !== 1'b1 && wait_cycles < ACCESS_LIMIT) begin
                wait_cycles = wait_cycles + 1;
                @(posedge pclk);
            end
            access_done = (apb_pready === 1'b1);
            access_data = apb_prdata;
            access_error = apb_pslverr;
            #100;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite = 1'b0;
        end
    endtask

    // Run limit
    initial begin
        #RUN_LIMIT_PS;
        $display("FAIL run limit of %0d ns reached", RUN_LIMIT_PS / 1000);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    integer  index;
    integer  under_sync_count = 0;
    integer  under_sync_before = 0;
    integer  in_hold_before = 0;
    real     offset;
    reg      [15:0] pattern;
    reg      [8*96-1:0] label;

    initial begin
        // Both resets with the clocks running
        #100000;
        @(negedge clk);
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (20) @(posedge pclk);
        report(ack_sync === 1'b0 && request === 1'b0, "crossing idle after both resets");
        last_answer = answer;
        watching = 1'b1;

        // Reset value, with no core reset
        acknowledged = 1'b0;
        apb_access(1'b0, HOST_TIMEOUT, 32'd0);
        $display("read 0: no core reset, got %h pslverr %b", access_data, access_error);
        report(access_done && !access_error && access_data === 32'h0000_003F,
               "read 0 returns HOST_TIMEOUT's reset value");

        // Core reset swept across the answer crossing of one read each
        for (index = 1; index <= OFFSET_COUNT; index = index + 1) begin
            pattern = 16'hC3A5 ^ (index * 16'h0F1D);
            offset = FIRST_OFFSET + OFFSET_STEP * (index - 1);

            apb_access(1'b1, HOST_TIMEOUT, {16'd0, pattern});
            $sformat(label, "write %0d of %h answered without error", index, pattern);
            report(access_done && !access_error, label);

            acknowledged = 1'b0;
            reset_seen = 1'b0;
            fork
                apb_access(1'b0, HOST_TIMEOUT, 32'd0);
                begin
                    @(setup_edge);
                    #(offset);
                    rst_n = 1'b0;
                    #RESET_LOW_PS;
                    rst_n = 1'b1;
                end
            join

            // Core out of reset before the next write
            repeat (4) @(posedge pclk);

            $display("read %0d: rst_n falls %0.1f ns after setup, core reset %0s, got %h pslverr %b%0s",
                     index, offset / 1000.0, place_name(reset_place), access_data, access_error,
                     access_done ? "" : " (no pready)");
            if (reset_seen && reset_place == PLACE_UNDER_SYNC) begin
                under_sync_count = under_sync_count + 1;
            end

            $sformat(label, "read %0d completes with %h and no error, or 0 with pslverr", index, pattern);
            report(access_done && ((!access_error && access_data === {16'd0, pattern}) ||
                                   (access_error === 1'b1 && access_data === 32'd0)), label);
            $sformat(label, "write and read %0d: answer steady while ack_sync high (%0d changes)",
                     index, changes_under_sync - under_sync_before);
            report(changes_under_sync == under_sync_before, label);
            $sformat(label, "write and read %0d: answer held from ack rise to req fall (%0d changes)",
                     index, changes_in_hold - in_hold_before);
            report(changes_in_hold == in_hold_before, label);
            under_sync_before = changes_under_sync;
            in_hold_before = changes_in_hold;
        end

        $sformat(label, "core reset placed while ack_sync high (%0d reads)", under_sync_count);
        report(under_sync_count > 0, label);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
