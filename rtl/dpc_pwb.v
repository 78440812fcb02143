// Posted-write buffer, commit gate and e_req egress.
// Every TLP from the check pipeline is stored in arrival order: its header in two header
// SRAMs, its data beats in eight data SRAMs written as one 512-bit word, and its prefix in a
// 16-entry FIFO. Headers are read ahead into a register so that the gate, which works on the
// head TLP once its check result is in, can also look up or allocate tracker entries in its
// own cycle. Released TLPs then stream to e_req one beat per cycle.
module dpc_pwb (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // from the check pipeline
    input  wire         chk_beat_valid,
    input  wire         chk_beat_sop,
    input  wire         chk_beat_eop,
    input  wire [1:0]   chk_beat_port,
    input  wire [127:0] chk_beat_hdr,
    input  wire [511:0] chk_beat_data,
    input  wire [31:0]  chk_beat_prefix,
    /* verilator lint_off UNUSEDSIGNAL */
    // The gate counts the numbers it passes, so the number itself is not stored.
    input  wire [9:0]   chk_beat_seq,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         chk_beat_blocked,
    input  wire [2:0]   chk_beat_class,
    input  wire         chk_beat_has_data,
    input  wire         chk_result_valid,
    input  wire         chk_result_clean,
    input  wire         chk_result_triggers,
    input  wire [1:0]   chk_result_reason,
    input  wire [39:0]  chk_seq_next,
    output wire         pwb_accept_ok,

    // registers
    input  wire [3:0]   reg_sw_trigger,
    input  wire [3:0]   reg_release,
    output wire [3:0]   pwb_contained,
    output wire [3:0]   pwb_contain_start,
    output wire [39:0]  pwb_mark,
    output wire [7:0]   pwb_reason,
    output wire [3:0]   pwb_release_pending,

    // tracker
    output wire         pwb_alloc_valid,
    output wire [15:0]  pwb_alloc_rid,
    output wire [9:0]   pwb_alloc_tag,
    output wire [1:0]   pwb_alloc_port,
    output wire [2:0]   pwb_alloc_tc,
    output wire [2:0]   pwb_alloc_attr,
    output wire [6:0]   pwb_alloc_addr,
    input  wire [9:0]   trk_alloc_tag,
    output wire         pwb_np_drop,
    output wire         pwb_hlook_valid,
    output wire [7:0]   pwb_hlook_tag,
    output wire [1:0]   pwb_hlook_port,
    output wire         pwb_hlook_last,
    input  wire         trk_hlook_hit,
    input  wire [9:0]   trk_hlook_host_tag,
    output wire [3:0]   pwb_hwalk_ok,
    input  wire [3:0]   trk_walk_busy,
    input  wire [3:0]   trk_abort_fence,
    output wire [3:0]   pwb_drained,

    // fabric requests
    output wire         e_req_valid,
    input  wire         e_req_ready,
    output wire         e_req_sop,
    output wire         e_req_eop,
    output wire [1:0]   e_req_port,
    output wire [127:0] e_req_hdr,
    output wire [511:0] e_req_data,
    output wire [31:0]  e_req_prefix
);

    localparam [1:0] KIND_PLAIN    = 2'd0;
    localparam [1:0] KIND_MRD      = 2'd1;
    localparam [1:0] KIND_CPL      = 2'd2;
    localparam [1:0] KIND_CONSUMED = 2'd3;

    // Space for every beat, header and prefix the boundary may still send. A beat can arrive
    // up to three cycles after w_in_ready is registered from this signal. The counts that
    // decide it are a cycle old and may miss one arrival, so the limits keep four places free.
    localparam [7:0] SLOTS_LIMIT = 8'd123;
    localparam [4:0] PREFIXES_LIMIT = 5'd11;

    wire first = chk_beat_valid && chk_beat_sop;
    wire prefix_present = (chk_beat_prefix[31:29] == 3'b100);

    reg [1:0] kind;
    always @(*) begin
        case (chk_beat_class)
            3'd1:    kind = KIND_MRD;
            3'd3:    kind = KIND_CPL;
            3'd4:    kind = KIND_CONSUMED;
            default: kind = KIND_PLAIN;
        endcase
    end

    // TLP in progress
    reg [1:0] tlp_kind;
    reg       tlp_blocked;
    reg       tlp_has_prefix;
    reg       tlp_has_data;
    reg [6:0] tlp_stored;

    always @(posedge clk) begin
        if (first) begin
            tlp_kind       <= kind;
            tlp_blocked    <= chk_beat_blocked;
            tlp_has_prefix <= prefix_present;
            tlp_has_data   <= chk_beat_has_data;
        end
    end

    // A TLP keeps at most 64 data beats, the most that a legal one has, so a runaway TLP
    // cannot fill the buffer. Its beat count is wrong anyway, so it is dropped.
    wire       store = chk_beat_valid &&
                       (chk_beat_sop ? chk_beat_has_data : (tlp_has_data && !tlp_stored[6]));
    wire [6:0] stored_now = (chk_beat_sop ? 7'd0 : tlp_stored) + {6'd0, store};

    always @(posedge clk) begin
        if (chk_beat_valid) begin
            tlp_stored <= stored_now;
        end
    end

    // Write pointers
    reg [7:0] header_write;
    reg [7:0] data_write;
    reg [4:0] prefix_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            header_write <= 8'd0;
            data_write   <= 8'd0;
            prefix_write <= 5'd0;
        end else begin
            if (first) begin
                header_write <= header_write + 8'd1;
            end
            if (store) begin
                data_write <= data_write + 8'd1;
            end
            if (first && prefix_present) begin
                prefix_write <= prefix_write + 5'd1;
            end
        end
    end

    // Descriptors
    wire       head_valid;
    wire [7:0] head_index;
    wire [1:0] head_port;
    wire [1:0] head_kind;
    wire       head_blocked;
    wire       head_has_prefix;
    wire [6:0] head_beats;
    wire       head_clean;
    wire [1:0] head_trigger;
    wire       advance;

    dpc_pwb_desc u_desc (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .tlp_done       (chk_beat_valid && chk_beat_eop),
        .tlp_port       (chk_beat_port),
        .tlp_kind       (chk_beat_sop ? kind : tlp_kind),
        .tlp_blocked    (chk_beat_sop ? chk_beat_blocked : tlp_blocked),
        .tlp_has_prefix (chk_beat_sop ? prefix_present : tlp_has_prefix),
        .tlp_beats      (stored_now),
        .result_valid   (chk_result_valid),
        .result_clean   (chk_result_clean),
        .result_triggers(chk_result_triggers),
        .result_reason  (chk_result_reason),
        .advance        (advance),
        .head_valid     (head_valid),
        .head_index     (head_index),
        .head_port      (head_port),
        .head_kind      (head_kind),
        .head_blocked   (head_blocked),
        .head_has_prefix(head_has_prefix),
        .head_beats     (head_beats),
        .head_clean     (head_clean),
        .head_trigger   (head_trigger)
    );

    // Header SRAMs, read ahead into the head header register
    reg          header_ready;
    reg          header_out_valid;
    reg  [7:0]   header_fetch;
    reg  [127:0] header;
    reg          header_last;
    wire [127:0] header_out;

    wire header_take = header_out_valid && (!header_ready || advance);
    wire header_read = (header_fetch != header_write) && (!header_out_valid || header_take);

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_header_sram
            dpc_sram_2p_128x64 u_sram (
                .clk    (clk),
                .wr_en  (first),
                .wr_addr(header_write[6:0]),
                .wr_data(chk_beat_hdr[64 * half +: 64]),
                .rd_en  (header_read),
                .rd_addr(header_fetch[6:0]),
                .rd_data(header_out[64 * half +: 64])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            header_ready     <= 1'b0;
            header_out_valid <= 1'b0;
            header_fetch     <= 8'd0;
        end else begin
            header_ready     <= header_take || (header_ready && !advance);
            header_out_valid <= header_read || (header_out_valid && !header_take);
            if (header_read) begin
                header_fetch <= header_fetch + 8'd1;
            end
        end
    end

    // A completion is the last of its request when it has no data, is not successful, or its
    // byte count fits in its payload.
    wire [12:0] byte_count = (header_out[43:32] == 12'd0) ? 13'd4096 : {1'b0, header_out[43:32]};
    wire [12:0] payload_bytes = (header_out[9:0] == 10'd0) ? 13'd4096 :
                                {1'b0, header_out[9:0], 2'b00};
    wire [12:0] payload_end = payload_bytes - {11'd0, header_out[65:64]};
    wire        completion_last = !header_out[30] || header_out[47:45] != 3'b000 ||
                                  byte_count <= payload_end;

    wire header_clk;

    dpc_clock_gate u_header_gate (
        .clk        (clk),
        .enable     (header_take),
        .test_enable(scan_en),
        .gated_clk  (header_clk)
    );

    always @(posedge header_clk) begin
        header      <= header_out;
        header_last <= completion_last;
    end

    // Tracker fields of the head TLP. Address[1:0] of a read is its first enabled byte.
    reg [1:0] lowest_enabled_byte;
    always @(*) begin
        casez (header[35:32])
            4'b???1: lowest_enabled_byte = 2'd0;
            4'b??10: lowest_enabled_byte = 2'd1;
            4'b?100: lowest_enabled_byte = 2'd2;
            4'b1000: lowest_enabled_byte = 2'd3;
            default: lowest_enabled_byte = 2'd0;
        endcase
    end

    assign pwb_alloc_rid = header[63:48];
    assign pwb_alloc_tag = {header[23], header[19], header[47:40]};
    assign pwb_alloc_port = head_port;
    assign pwb_alloc_tc = header[22:20];
    assign pwb_alloc_attr = {header[18], header[13:12]};
    assign pwb_alloc_addr = {header[29] ? header[102:98] : header[70:66], lowest_enabled_byte};
    assign pwb_hlook_tag = header[79:72];
    assign pwb_hlook_port = head_port;
    assign pwb_hlook_last = header_last;

    // Commit gate
    wire egress_free;
    wire push;

    dpc_pwb_gate u_gate (
        .clk                (clk),
        .rst_n              (rst_n),
        .head_valid         (head_valid && header_ready),
        .head_port          (head_port),
        .head_kind          (head_kind),
        .head_blocked       (head_blocked),
        .head_clean         (head_clean),
        .head_trigger       (head_trigger),
        .egress_free        (egress_free),
        .advance            (advance),
        .push               (push),
        .new_tlp            (first),
        .new_port           (chk_beat_port),
        .new_blocked        (chk_beat_blocked),
        .pwb_alloc_valid    (pwb_alloc_valid),
        .pwb_hlook_valid    (pwb_hlook_valid),
        .trk_hlook_hit      (trk_hlook_hit),
        .pwb_np_drop        (pwb_np_drop),
        .trk_walk_busy      (trk_walk_busy),
        .pwb_hwalk_ok       (pwb_hwalk_ok),
        .trk_abort_fence    (trk_abort_fence),
        .pwb_drained        (pwb_drained),
        .chk_seq_next       (chk_seq_next),
        .reg_sw_trigger     (reg_sw_trigger),
        .reg_release        (reg_release),
        .pwb_contained      (pwb_contained),
        .pwb_contain_start  (pwb_contain_start),
        .pwb_mark           (pwb_mark),
        .pwb_reason         (pwb_reason),
        .pwb_release_pending(pwb_release_pending)
    );

    // Read side pointers: the gate passes whole TLPs, dropped ones included
    reg [7:0] data_gate;
    reg [4:0] prefix_gate;

    always @(posedge clk) begin
        if (!rst_n) begin
            data_gate   <= 8'd0;
            prefix_gate <= 5'd0;
        end else if (advance) begin
            data_gate   <= data_gate + {1'b0, head_beats};
            prefix_gate <= prefix_gate + {4'd0, head_has_prefix};
        end
    end

    // Data SRAMs
    wire         data_read;
    wire [6:0]   data_address;
    wire [511:0] data_out;

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_data_sram
            dpc_sram_2p_128x64 u_sram (
                .clk    (clk),
                .wr_en  (store),
                .wr_addr(data_write[6:0]),
                .wr_data(chk_beat_data[64 * slice +: 64]),
                .rd_en  (data_read),
                .rd_addr(data_address),
                .rd_data(data_out[64 * slice +: 64])
            );
        end
    endgenerate

    // Prefix FIFO
    wire [511:0] prefixes;
    wire [3:0]   prefix_address;

    generate
        for (slice = 0; slice < 16; slice = slice + 1) begin : g_prefix
            wire prefix_clk;

            dpc_clock_gate u_gate (
                .clk        (clk),
                .enable     (first && prefix_present && prefix_write[3:0] == slice),
                .test_enable(scan_en),
                .gated_clk  (prefix_clk)
            );

            reg [31:0] value;

            always @(posedge prefix_clk) begin
                value <= chk_beat_prefix;
            end

            assign prefixes[32 * slice +: 32] = value;
        end
    endgenerate

    // Egress
    wire       data_held;
    wire [7:0] data_oldest;
    wire       prefix_held;
    wire [4:0] prefix_oldest;

    dpc_pwb_egress u_egress (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .push              (push),
        .push_hdr          (header),
        .push_kind         (head_kind),
        .push_tag          (trk_alloc_tag),
        .push_port         (head_port),
        .push_has_prefix   (head_has_prefix),
        .push_prefix_index (prefix_gate),
        .push_start        (data_gate),
        .push_beats        (head_beats),
        .free              (egress_free),
        .trk_hlook_host_tag(trk_hlook_host_tag),
        .data_read         (data_read),
        .data_address      (data_address),
        .data_out          (data_out),
        .prefix_address    (prefix_address),
        .prefix_out        (prefixes[32 * prefix_address +: 32]),
        .data_held         (data_held),
        .data_oldest       (data_oldest),
        .prefix_held       (prefix_held),
        .prefix_oldest     (prefix_oldest),
        .e_req_valid       (e_req_valid),
        .e_req_ready       (e_req_ready),
        .e_req_sop         (e_req_sop),
        .e_req_eop         (e_req_eop),
        .e_req_port        (e_req_port),
        .e_req_hdr         (e_req_hdr),
        .e_req_data        (e_req_data),
        .e_req_prefix      (e_req_prefix)
    );

    // Room for the boundary
    wire [7:0] headers_used = header_write - head_index;
    wire [7:0] beats_used = data_write - (data_held ? data_oldest : data_gate);
    wire [4:0] prefixes_used = prefix_write - (prefix_held ? prefix_oldest : prefix_gate);

    reg [7:0] headers_counted;
    reg [7:0] beats_counted;
    reg [4:0] prefixes_counted;

    always @(posedge clk) begin
        if (!rst_n) begin
            headers_counted  <= 8'd0;
            beats_counted    <= 8'd0;
            prefixes_counted <= 5'd0;
        end else begin
            headers_counted  <= headers_used;
            beats_counted    <= beats_used;
            prefixes_counted <= prefixes_used;
        end
    end

    assign pwb_accept_ok = headers_counted <= SLOTS_LIMIT && beats_counted <= SLOTS_LIMIT &&
                           prefixes_counted <= PREFIXES_LIMIT;

endmodule
