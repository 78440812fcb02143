// Register file and core side of the APB crossing, in clk.
// A request is taken when its synchronized level is high and the core has seen it low since the
// last one, so a request still raised across a core reset is never performed twice. Writes and
// register reads finish in the cycle they are taken. LOG_DATA reads wait for the header log.
module dpc_reg_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // APB crossing
    input  wire        req_sync,
    input  wire [11:0] req_addr,
    input  wire        req_write,
    input  wire [31:0] req_wdata,
    input  wire [3:0]  req_strb,
    output reg         ack,
    output reg  [31:0] ack_rdata,
    output reg         ack_error,

    // Configuration
    output reg  [27:0] cfg_err_mask,
    output reg  [11:0] cfg_err_sev,
    output reg  [7:0]  cfg_trigger_en,
    output reg  [2:0]  cfg_mps,
    output reg         cfg_ecrc_en,
    output reg  [15:0] cfg_host_timeout,
    output reg  [3:0]  reg_sw_trigger,
    output reg  [3:0]  reg_release,

    // Containment and sequence state
    input  wire [3:0]  pwb_contained,
    input  wire [39:0] pwb_mark,
    input  wire [7:0]  pwb_reason,
    input  wire [3:0]  pwb_release_pending,
    input  wire [3:0]  trk_walk_busy,
    input  wire [39:0] chk_seq_next,

    // Error events
    input  wire        evt_valid,
    input  wire [1:0]  evt_port,
    input  wire [6:0]  evt_errors,
    input  wire        evt_fatal,
    input  wire        evt_nonfatal,
    input  wire        evt_cor,
    input  wire        trk_unexp_valid,
    input  wire [1:0]  trk_unexp_port,
    input  wire        trk_fabric_unexpected,
    input  wire        trk_fabric_malformed,
    input  wire [9:0]  trk_read_use,
    input  wire [6:0]  trk_host_use,

    // Header log
    output wire        reg_log_rd_valid,
    output reg  [1:0]  reg_log_rd_port,
    output wire [5:0]  reg_log_rd_record,
    output wire [2:0]  reg_log_rd_word,
    input  wire        log_rd_done,
    input  wire [31:0] log_rd_data,
    output reg  [3:0]  reg_log_clear,
    input  wire [27:0] log_count,
    input  wire [3:0]  log_overflow,

    // RAS
    output reg         ras_err_cor,
    output reg         ras_err_nonfatal,
    output reg         ras_err_fatal,
    output reg         ras_irq
);

    localparam [3:0] OFFSET_ERR_STATUS   = 4'h0;
    localparam [3:0] OFFSET_ERR_MASK     = 4'h1;
    localparam [3:0] OFFSET_ERR_SEVERITY = 4'h2;
    localparam [3:0] OFFSET_DPC_CTRL     = 4'h3;
    localparam [3:0] OFFSET_DPC_STATUS   = 4'h4;
    localparam [3:0] OFFSET_DPC_MARK     = 4'h5;
    localparam [3:0] OFFSET_LOG_STATUS   = 4'h6;
    localparam [3:0] OFFSET_LOG_SEL      = 4'h7;
    localparam [3:0] OFFSET_LOG_DATA     = 4'h8;
    localparam [3:0] OFFSET_SEQ          = 4'h9;

    localparam [2:0] GLOBAL_CTRL         = 3'h0;
    localparam [2:0] GLOBAL_STATUS       = 3'h1;
    localparam [2:0] GLOBAL_HOST_TIMEOUT = 3'h2;
    localparam [2:0] GLOBAL_TRACKER_USE  = 3'h3;
    localparam [2:0] GLOBAL_HOST_USE     = 3'h4;

    reg  [27:0] err_status;
    reg  [3:0]  int_en;
    reg  [23:0] log_record;
    reg  [11:0] log_word;
    reg  [1:0]  global_status;
    reg         armed;
    reg         log_wait;
    reg  [7:0]  nonfatal_owed;
    wire        answer_clk;

    // Address decode
    wire [1:0] port         = req_addr[7:6];
    wire [3:0] offset       = req_addr[5:2];
    wire [2:0] global_word  = req_addr[4:2];
    wire       aligned      = (req_addr[1:0] == 2'b00);
    wire       port_space   = aligned & (req_addr[11:8] == 4'h0) & (offset <= OFFSET_SEQ);
    wire       global_space = aligned & (req_addr[11:5] == 7'b0010000) & (global_word <= GLOBAL_HOST_USE);
    wire       mapped       = port_space | global_space;

    // Taking a request
    wire take       = req_sync & armed & !log_wait;
    wire take_write = take & req_write & mapped;
    wire take_log   = take & !req_write & port_space & (offset == OFFSET_LOG_DATA);
    wire log_answer = log_wait & log_rd_done & !armed;
    wire answer     = (take & !take_log) | log_answer;

    wire [3:0] port_write;
    wire       global_write = take_write & global_space;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port_write
            assign port_write[p] = take_write & port_space & (port == p);
        end
    endgenerate

    // Handshake
    always @(posedge clk) begin
        if (!rst_n) begin
            armed           <= 1'b0;
            ack             <= 1'b0;
            log_wait        <= 1'b0;
            reg_log_rd_port <= 2'd0;
        end else begin
            if (!req_sync) begin
                armed <= 1'b1;
            end else if (take) begin
                armed <= 1'b0;
            end

            if (!req_sync) begin
                ack <= 1'b0;
            end else if (answer) begin
                ack <= 1'b1;
            end

            if (take_log) begin
                log_wait        <= 1'b1;
                reg_log_rd_port <= port;
            end else if (log_rd_done) begin
                log_wait <= 1'b0;
            end
        end
    end

    assign reg_log_rd_valid  = log_wait;
    assign reg_log_rd_record = log_record[6 * reg_log_rd_port +: 6];
    assign reg_log_rd_word   = log_word[3 * reg_log_rd_port +: 3];

    // Per-port registers
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            wire       status_write = port_write[p] & (offset == OFFSET_ERR_STATUS) & req_strb[0];
            wire [6:0] status_clear = status_write ? req_wdata[6:0] : 7'd0;
            wire       unexp_set    = trk_unexp_valid & (trk_unexp_port == p) & !cfg_err_mask[7 * p + 3];
            wire       event_hit    = evt_valid & (evt_port == p);
            wire [6:0] status_set   = (event_hit ? evt_errors : 7'd0) | {3'd0, unexp_set, 3'd0};
            wire       byte0_write  = port_write[p] & req_strb[0];

            // A hardware set wins over a clear in the same cycle
            always @(posedge clk) begin
                if (!rst_n) begin
                    err_status[7 * p +: 7] <= 7'd0;
                end else begin
                    err_status[7 * p +: 7] <= (err_status[7 * p +: 7] & ~status_clear) | status_set;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    cfg_err_mask[7 * p +: 7]   <= 7'd0;
                    cfg_err_sev[3 * p +: 3]    <= 3'h1;
                    cfg_trigger_en[2 * p +: 2] <= 2'd0;
                    int_en[p]                  <= 1'b0;
                    log_record[6 * p +: 6]     <= 6'd0;
                    log_word[3 * p +: 3]       <= 3'd0;
                end else begin
                    if (byte0_write & (offset == OFFSET_ERR_MASK)) begin
                        cfg_err_mask[7 * p +: 7] <= req_wdata[6:0];
                    end
                    if (byte0_write & (offset == OFFSET_ERR_SEVERITY)) begin
                        cfg_err_sev[3 * p +: 3] <= req_wdata[2:0];
                    end
                    if (byte0_write & (offset == OFFSET_DPC_CTRL)) begin
                        cfg_trigger_en[2 * p +: 2] <= req_wdata[1:0];
                        int_en[p]                  <= req_wdata[2];
                    end
                    if (byte0_write & (offset == OFFSET_LOG_SEL)) begin
                        log_record[6 * p +: 6] <= req_wdata[5:0];
                    end
                    if (port_write[p] & req_strb[1] & (offset == OFFSET_LOG_SEL)) begin
                        log_word[3 * p +: 3] <= req_wdata[10:8];
                    end
                end
            end

            // Command pulses. A release is passed on only for a contained port, so that a stray
            // write cannot leave a release pending for a later containment.
            always @(posedge clk) begin
                if (!rst_n) begin
                    reg_sw_trigger[p] <= 1'b0;
                    reg_release[p]    <= 1'b0;
                    reg_log_clear[p]  <= 1'b0;
                end else begin
                    reg_sw_trigger[p] <= byte0_write & (offset == OFFSET_DPC_CTRL) & req_wdata[3];
                    reg_release[p]    <= byte0_write & (offset == OFFSET_DPC_STATUS) & req_wdata[0] & pwb_contained[p];
                    reg_log_clear[p]  <= port_write[p] & req_strb[3] & (offset == OFFSET_LOG_STATUS) & req_wdata[31];
                end
            end
        end
    endgenerate

    // Global registers
    wire       global_byte0  = global_write & req_strb[0];
    wire [1:0] global_clear  = (global_byte0 & (global_word == GLOBAL_STATUS)) ? req_wdata[1:0] : 2'd0;
    wire [1:0] global_set    = {trk_fabric_malformed, trk_fabric_unexpected};

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_mps          <= 3'h1;
            cfg_ecrc_en      <= 1'b1;
            global_status    <= 2'd0;
            cfg_host_timeout <= 16'h003F;
        end else begin
            if (global_byte0 & (global_word == GLOBAL_CTRL)) begin
                cfg_mps     <= req_wdata[2:0];
                cfg_ecrc_en <= req_wdata[3];
            end
            global_status <= (global_status & ~global_clear) | global_set;
            if (global_byte0 & (global_word == GLOBAL_HOST_TIMEOUT)) begin
                cfg_host_timeout[7:0] <= req_wdata[7:0];
            end
            if (global_write & req_strb[1] & (global_word == GLOBAL_HOST_TIMEOUT)) begin
                cfg_host_timeout[15:8] <= req_wdata[15:8];
            end
        end
    end

    // Read mux
    reg [31:0] port_read;
    reg [31:0] global_read;

    always @(*) begin
        port_read = 32'd0;
        case (offset)
            OFFSET_ERR_STATUS:   port_read[6:0]   = err_status[7 * port +: 7];
            OFFSET_ERR_MASK:     port_read[6:0]   = cfg_err_mask[7 * port +: 7];
            OFFSET_ERR_SEVERITY: port_read[2:0]   = cfg_err_sev[3 * port +: 3];
            OFFSET_DPC_CTRL:     port_read[2:0]   = {int_en[port], cfg_trigger_en[2 * port +: 2]};
            OFFSET_DPC_STATUS:   port_read[3:0]   = {pwb_release_pending[port] | trk_walk_busy[port], pwb_reason[2 * port +: 2], pwb_contained[port]};
            OFFSET_DPC_MARK:     port_read[16:0]  = {pwb_contained[port], 6'd0, pwb_mark[10 * port +: 10]};
            OFFSET_LOG_STATUS:   port_read[8:0]   = {log_overflow[port], 1'b0, log_count[7 * port +: 7]};
            OFFSET_LOG_SEL:      port_read[10:0]  = {log_word[3 * port +: 3], 2'd0, log_record[6 * port +: 6]};
            OFFSET_SEQ:          port_read[9:0]   = chk_seq_next[10 * port +: 10];
            default:             port_read        = 32'd0;
        endcase
    end

    always @(*) begin
        global_read = 32'd0;
        case (global_word)
            GLOBAL_CTRL:         global_read[3:0]  = {cfg_ecrc_en, cfg_mps};
            GLOBAL_STATUS:       global_read[1:0]  = global_status;
            GLOBAL_HOST_TIMEOUT: global_read[15:0] = cfg_host_timeout;
            GLOBAL_TRACKER_USE:  global_read[9:0]  = trk_read_use;
            GLOBAL_HOST_USE:     global_read[6:0]  = trk_host_use;
            default:             global_read       = 32'd0;
        endcase
    end

    wire [31:0] read_word = req_write    ? 32'd0 :
                            port_space   ? port_read :
                            global_space ? global_read :
                                           32'd0;

    // Answer. It has no reset, because the APB side may be capturing it when a core reset
    // comes, and it changes only with the next answer, once that side has let go.
    dpc_clock_gate u_answer_gate (
        .clk        (clk),
        .enable     (answer),
        .test_enable(scan_en),
        .gated_clk  (answer_clk)
    );

    always @(posedge answer_clk) begin
        if (log_answer) begin
            ack_rdata <= log_rd_data;
            ack_error <= 1'b0;
        end else begin
            ack_rdata <= read_word;
            ack_error <= !mapped;
        end
    end

    // RAS pulses. A check result and a host-table miss can both report a non-fatal error in one
    // cycle, and each must give its own pulse, so the extra ones are owed and sent later. At most
    // one non-fatal error comes from each TLP, so the 128-entry buffer bounds the backlog.
    wire unexp_error = trk_unexp_valid & !cfg_err_mask[7 * trk_unexp_port + 3];
    wire event_nonfatal = evt_valid & evt_nonfatal;

    always @(posedge clk) begin
        if (!rst_n) begin
            ras_err_cor      <= 1'b0;
            ras_err_fatal    <= 1'b0;
            ras_err_nonfatal <= 1'b0;
            nonfatal_owed    <= 8'd0;
            ras_irq          <= 1'b0;
        end else begin
            ras_err_cor      <= evt_valid & evt_cor;
            ras_err_fatal    <= evt_valid & evt_fatal;
            ras_err_nonfatal <= event_nonfatal | unexp_error | (nonfatal_owed != 8'd0);
            if (event_nonfatal & unexp_error) begin
                nonfatal_owed <= nonfatal_owed + 8'd1;
            end else if (!event_nonfatal & !unexp_error & (nonfatal_owed != 8'd0)) begin
                nonfatal_owed <= nonfatal_owed - 8'd1;
            end
            ras_irq <= |(pwb_contained & int_en);
        end
    end

endmodule
