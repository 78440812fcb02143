// Check pipeline for device TLPs on w_in.
// Stage 0 is the boundary register. Stage 1 decodes the header of the first beat, numbers the
// TLP for its port and hands every beat to the posted-write buffer; it also counts beats and
// checks length, type and poisoning. The ECRC runs over stages 1 to 3, and the result of each
// TLP leaves stage 3 in a register, three cycles after its last beat, with an error event.
module dpc_check (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // device TLPs
    input  wire         w_in_valid,
    output reg          w_in_ready,
    input  wire         w_in_sop,
    input  wire         w_in_eop,
    input  wire [1:0]   w_in_port,
    input  wire [127:0] w_in_hdr,
    input  wire [511:0] w_in_data,
    input  wire [31:0]  w_in_prefix,
    input  wire [31:0]  w_in_ecrc,

    // configuration
    input  wire [27:0]  cfg_err_mask,
    input  wire [11:0]  cfg_err_sev,
    input  wire [7:0]   cfg_trigger_en,
    input  wire [2:0]   cfg_mps,
    input  wire         cfg_ecrc_en,

    // buffer
    input  wire         pwb_accept_ok,
    input  wire [3:0]   pwb_contained,
    output wire         chk_beat_valid,
    output wire         chk_beat_sop,
    output wire         chk_beat_eop,
    output wire [1:0]   chk_beat_port,
    output wire [127:0] chk_beat_hdr,
    output wire [511:0] chk_beat_data,
    output wire [31:0]  chk_beat_prefix,
    output wire [9:0]   chk_beat_seq,
    output wire         chk_beat_blocked,
    output reg  [2:0]   chk_beat_class,
    output wire         chk_beat_has_data,
    output reg          chk_result_valid,
    output reg          chk_result_clean,
    output reg          chk_result_triggers,
    output reg  [1:0]   chk_result_reason,
    output wire [39:0]  chk_seq_next,
    output wire         chk_in_empty,

    // error events
    output reg          evt_valid,
    output reg  [1:0]   evt_port,
    output reg  [6:0]   evt_errors,
    output reg          evt_fatal,
    output reg          evt_nonfatal,
    output reg          evt_cor,
    output reg          evt_triggers,
    output reg  [9:0]   evt_seq,
    output reg  [127:0] evt_hdr,
    output reg  [31:0]  evt_prefix,
    output wire         evt_log
);

    localparam [2:0] CLASS_MWR     = 3'd0;
    localparam [2:0] CLASS_MRD     = 3'd1;
    localparam [2:0] CLASS_MSG     = 3'd2;
    localparam [2:0] CLASS_CPL     = 3'd3;
    localparam [2:0] CLASS_ERR_MSG = 3'd4;
    localparam [2:0] CLASS_ILLEGAL = 3'd7;

    localparam [1:0] MESSAGE_NONE     = 2'd0;
    localparam [1:0] MESSAGE_COR      = 2'd1;
    localparam [1:0] MESSAGE_NONFATAL = 2'd2;
    localparam [1:0] MESSAGE_FATAL    = 2'd3;

    // Stage 0: boundary register
    reg         in_valid;
    reg         in_ready;
    reg         in_sop;
    reg         in_eop;
    reg [1:0]   in_port;
    reg [127:0] in_hdr;
    reg [511:0] in_data;
    reg [31:0]  in_prefix;
    reg [31:0]  in_ecrc;

    always @(posedge clk) begin
        if (!rst_n) begin
            w_in_ready <= 1'b0;
            in_valid   <= 1'b0;
            in_ready   <= 1'b0;
        end else begin
            w_in_ready <= pwb_accept_ok;
            in_valid   <= w_in_valid;
            in_ready   <= w_in_ready;
        end
    end

    wire boundary_clk;

    dpc_clock_gate u_boundary_gate (
        .clk        (clk),
        .enable     (w_in_ready),
        .test_enable(scan_en),
        .gated_clk  (boundary_clk)
    );

    always @(posedge boundary_clk) begin
        in_sop    <= w_in_sop;
        in_eop    <= w_in_eop;
        in_port   <= w_in_port;
        in_hdr    <= w_in_hdr;
        in_data   <= w_in_data;
        in_prefix <= w_in_prefix;
        in_ecrc   <= w_in_ecrc;
    end

    // Framing. A beat that belongs to no TLP, such as the rest of a TLP cut by a reset, is
    // discarded. A first beat while a TLP is still open ends that TLP as malformed and is
    // lost with the TLP it started, so the buffer never sees an unterminated TLP.
    reg  tlp_open;
    wire accepted = in_valid && in_ready;
    wire stray = accepted && !in_sop && !tlp_open;
    wire cut_short = accepted && in_sop && tlp_open;
    wire beat = accepted && !stray;
    wire beat_sop = in_sop && !tlp_open;
    wire beat_eop = in_eop || (tlp_open && in_sop);
    wire first = beat && beat_sop;
    wire last = beat && beat_eop;

    always @(posedge clk) begin
        if (!rst_n) begin
            tlp_open <= 1'b0;
        end else if (beat) begin
            tlp_open <= !beat_eop;
        end
    end

    // w_in was empty at the last edge: no beat offered and no TLP begun but not ended. The
    // device side keeps w_in_valid high while it has a TLP to send, so every TLP sent before
    // that edge has been accepted, and its first beat is numbered by the end of this cycle.
    assign chk_in_empty = !in_valid && !tlp_open;

    // Stage 1: header decode, meaningful on the first beat
    wire [2:0] fmt = in_hdr[31:29];
    wire [4:0] tlp_type = in_hdr[28:24];
    wire [9:0] length = in_hdr[9:0];
    wire [7:0] message_code = in_hdr[39:32];

    wire type_memory = (tlp_type == 5'b00000);
    wire type_message = (tlp_type[4:3] == 2'b10);
    wire type_completion = (tlp_type == 5'b01010);

    wire is_mrd = (fmt == 3'b000 || fmt == 3'b001) && type_memory;
    wire is_mwr = (fmt == 3'b010 || fmt == 3'b011) && type_memory;
    wire is_msg = (fmt == 3'b001) && type_message;
    wire is_msgd = (fmt == 3'b011) && type_message;
    wire is_cpl = (fmt == 3'b000 || fmt == 3'b010) && type_completion;
    wire routed_to_root = (tlp_type[2:0] == 3'b000);

    reg [1:0] message;
    always @(*) begin
        message = MESSAGE_NONE;
        if (is_msg && routed_to_root) begin
            case (message_code)
                8'h30:   message = MESSAGE_COR;
                8'h31:   message = MESSAGE_NONFATAL;
                8'h33:   message = MESSAGE_FATAL;
                default: message = MESSAGE_NONE;
            endcase
        end
    end

    always @(*) begin
        if (is_mwr) begin
            chk_beat_class = CLASS_MWR;
        end else if (is_mrd) begin
            chk_beat_class = CLASS_MRD;
        end else if (is_cpl) begin
            chk_beat_class = CLASS_CPL;
        end else if (message != MESSAGE_NONE) begin
            chk_beat_class = CLASS_ERR_MSG;
        end else if (is_msg || is_msgd) begin
            chk_beat_class = CLASS_MSG;
        end else begin
            chk_beat_class = CLASS_ILLEGAL;
        end
    end

    wire legal = is_mrd || is_mwr || is_msg || is_msgd || is_cpl;
    wire has_data = fmt[1];
    wire [10:0] length_dwords = (length == 10'd0) ? 11'd1024 : {1'b0, length};
    wire [6:0] data_beats = length_dwords[10:4] + {6'd0, length_dwords[3:0] != 4'd0};
    wire [6:0] expected_beats = has_data ? data_beats : 7'd1;
    wire [3:0] missing = has_data ? (4'd0 - length[3:0]) : 4'd0;

    reg [10:0] payload_limit;
    always @(*) begin
        case (cfg_mps)
            3'd0:    payload_limit = 11'd32;
            3'd1:    payload_limit = 11'd64;
            3'd2:    payload_limit = 11'd128;
            3'd3:    payload_limit = 11'd256;
            3'd4:    payload_limit = 11'd512;
            default: payload_limit = 11'd1024;
        endcase
    end

    wire bad_header = !legal || (has_data && length_dwords > payload_limit);
    wire prefix_present = (in_prefix[31:29] == 3'b100);

    // Stage 1: sequence numbers
    reg [9:0] next_seq [0:3];
    integer port_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (port_index = 0; port_index < 4; port_index = port_index + 1) begin
                next_seq[port_index] <= 10'd0;
            end
        end else if (first) begin
            next_seq[in_port] <= next_seq[in_port] + 10'd1;
        end
    end

    assign chk_seq_next = {next_seq[3], next_seq[2], next_seq[1], next_seq[0]};

    // Stage 1: the TLP in progress, held from its first beat
    reg [1:0] tlp_port;
    reg [9:0] tlp_seq;
    reg       tlp_has_data;
    reg [6:0] tlp_expected;
    reg [3:0] tlp_missing;
    reg       tlp_bad_header;
    reg       tlp_poisoned;
    reg       tlp_digest;
    reg [1:0] tlp_message;
    reg [6:0] tlp_count;

    wire first_clk;

    dpc_clock_gate u_first_gate (
        .clk        (clk),
        .enable     (first),
        .test_enable(scan_en),
        .gated_clk  (first_clk)
    );

    always @(posedge first_clk) begin
        tlp_port       <= in_port;
        tlp_seq        <= next_seq[in_port];
        tlp_has_data   <= has_data;
        tlp_expected   <= expected_beats;
        tlp_missing    <= missing;
        tlp_bad_header <= bad_header;
        tlp_poisoned   <= in_hdr[14];
        tlp_digest     <= in_hdr[15];
        tlp_message    <= message;
    end

    wire [1:0] now_port = beat_sop ? in_port : tlp_port;
    wire [9:0] now_seq = beat_sop ? next_seq[in_port] : tlp_seq;
    wire [6:0] now_expected = beat_sop ? expected_beats : tlp_expected;
    wire       now_bad_header = beat_sop ? bad_header : tlp_bad_header;
    wire       now_poisoned = beat_sop ? in_hdr[14] : tlp_poisoned;
    wire       now_digest = beat_sop ? in_hdr[15] : tlp_digest;
    wire [1:0] now_message = beat_sop ? message : tlp_message;
    wire [6:0] now_count = beat_sop ? 7'd1 : (tlp_count + {6'd0, tlp_count != 7'd127});

    always @(posedge clk) begin
        if (beat) begin
            tlp_count <= now_count;
        end
    end

    wire beats_match = (now_count == now_expected) && !cut_short;

    // Stage 1 outputs to the buffer
    assign chk_beat_valid = beat;
    assign chk_beat_sop = beat_sop;
    assign chk_beat_eop = beat_eop;
    assign chk_beat_port = now_port;
    assign chk_beat_hdr = in_hdr;
    assign chk_beat_data = in_data;
    assign chk_beat_prefix = prefix_present ? in_prefix : 32'd0;
    assign chk_beat_seq = next_seq[in_port];
    assign chk_beat_blocked = pwb_contained[in_port];
    assign chk_beat_has_data = has_data;

    // ECRC, stages 1 to 3. It takes the first and last flags as received, to keep the framing
    // logic off its masking path. They differ from the framed ones only on a beat that ends a
    // TLP as malformed, and the digest of such a TLP is not checked.
    wire digest_match;

    dpc_ecrc u_ecrc (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .beat          (beat),
        .sop           (in_sop),
        .eop           (in_eop),
        .has_data      (in_sop ? has_data : tlp_has_data),
        .missing       (in_sop ? missing : tlp_missing),
        .four_dword    (fmt[0]),
        .prefix_present(prefix_present),
        .hdr           (in_hdr),
        .prefix        (in_prefix),
        .data          (in_data),
        .ecrc          (in_ecrc),
        .match         (digest_match)
    );

    // Stage 2: TLP whose last beat left stage 1
    reg         s2_valid;
    reg [1:0]   s2_port;
    reg [9:0]   s2_seq;
    reg         s2_malformed;
    reg         s2_poisoned;
    reg         s2_digest;
    reg         s2_beats_match;
    reg [1:0]   s2_message;
    reg [127:0] s2_hdr;
    reg [31:0]  s2_prefix;

    wire last_clk;

    dpc_clock_gate u_last_gate (
        .clk        (clk),
        .enable     (last),
        .test_enable(scan_en),
        .gated_clk  (last_clk)
    );

    always @(posedge last_clk) begin
        s2_port        <= now_port;
        s2_seq         <= now_seq;
        s2_malformed   <= now_bad_header || !beats_match;
        s2_poisoned    <= now_poisoned;
        s2_digest      <= now_digest;
        s2_beats_match <= beats_match;
        s2_message     <= now_message;
    end

    // The header register is loaded on the first beat and read when the last beat has moved
    // on, so it serves both the TLP in progress and stage 2.
    always @(posedge first_clk) begin
        s2_hdr    <= in_hdr;
        s2_prefix <= chk_beat_prefix;
    end

    // Stage 3
    reg         s3_valid;
    reg [1:0]   s3_port;
    reg [9:0]   s3_seq;
    reg         s3_malformed;
    reg         s3_poisoned;
    reg         s3_digest;
    reg         s3_beats_match;
    reg [1:0]   s3_message;
    reg [127:0] s3_hdr;
    reg [31:0]  s3_prefix;

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else begin
            s2_valid <= last;
            s3_valid <= s2_valid;
        end
    end

    wire s2_clk;

    dpc_clock_gate u_s2_gate (
        .clk        (clk),
        .enable     (s2_valid),
        .test_enable(scan_en),
        .gated_clk  (s2_clk)
    );

    always @(posedge s2_clk) begin
        s3_port        <= s2_port;
        s3_seq         <= s2_seq;
        s3_malformed   <= s2_malformed;
        s3_poisoned    <= s2_poisoned;
        s3_digest      <= s2_digest;
        s3_beats_match <= s2_beats_match;
        s3_message     <= s2_message;
        s3_hdr         <= s2_hdr;
        s3_prefix      <= s2_prefix;
    end

    // Stage 3: error bits, masks and the trigger condition. A message that fails a check is
    // not acted on as an error message, so it sets only the bits of the failed check.
    wire       digest_error = s3_digest && cfg_ecrc_en && s3_beats_match && !digest_match;
    wire [2:0] uncorrectable = {digest_error, s3_poisoned, s3_malformed};
    wire       message_valid = (uncorrectable == 3'd0);
    wire [6:0] errors = {message_valid && s3_message == MESSAGE_FATAL,
                         message_valid && s3_message == MESSAGE_NONFATAL,
                         message_valid && s3_message == MESSAGE_COR,
                         1'b0,
                         uncorrectable};

    wire [6:0] mask = cfg_err_mask[7 * s3_port +: 7];
    wire [2:0] severity = cfg_err_sev[3 * s3_port +: 3];
    wire [1:0] trigger_enable = cfg_trigger_en[2 * s3_port +: 2];

    wire [6:0] unmasked = errors & ~mask;
    wire       tlp_fatal = |(unmasked[2:0] & severity);
    wire       tlp_nonfatal = |(unmasked[2:0] & ~severity);
    wire       fatal_enabled = (trigger_enable != 2'd0);
    wire       nonfatal_enabled = trigger_enable[1];
    wire       tlp_triggers = (tlp_fatal && fatal_enabled) || (tlp_nonfatal && nonfatal_enabled);
    wire       fatal_message_triggers = unmasked[6] && fatal_enabled;
    wire       nonfatal_message_triggers = unmasked[5] && nonfatal_enabled;
    wire       triggers = tlp_triggers || fatal_message_triggers || nonfatal_message_triggers;

    reg [1:0] reason;
    always @(*) begin
        if (tlp_triggers) begin
            reason = 2'd0;
        end else if (fatal_message_triggers) begin
            reason = 2'd2;
        end else if (nonfatal_message_triggers) begin
            reason = 2'd1;
        end else begin
            reason = 2'd0;
        end
    end

    wire error_event = s3_valid && (unmasked != 7'd0);

    // Stage 3 outputs
    always @(posedge clk) begin
        if (!rst_n) begin
            chk_result_valid <= 1'b0;
            evt_valid        <= 1'b0;
        end else begin
            chk_result_valid <= s3_valid;
            evt_valid        <= error_event;
        end
    end

    always @(posedge clk) begin
        if (s3_valid) begin
            chk_result_clean    <= message_valid;
            chk_result_triggers <= triggers;
            chk_result_reason   <= reason;
        end
    end

    assign evt_log = evt_valid;

    wire event_clk;

    dpc_clock_gate u_event_gate (
        .clk        (clk),
        .enable     (error_event),
        .test_enable(scan_en),
        .gated_clk  (event_clk)
    );

    always @(posedge event_clk) begin
        evt_port     <= s3_port;
        evt_errors   <= unmasked;
        evt_fatal    <= tlp_fatal || unmasked[6];
        evt_nonfatal <= tlp_nonfatal || unmasked[5];
        evt_cor      <= unmasked[4];
        evt_triggers <= triggers;
        evt_seq      <= s3_seq;
        evt_hdr      <= s3_hdr;
        evt_prefix   <= s3_prefix;
    end

endmodule
