// The tracker keeps the read table and the host table and drives w_out and e_scpl.
// A read released by the gate takes a read-table entry and leaves with the entry's tag. Its
// completions on e_cpl find the entry again, get the device's requester ID, tag, TC and Attr
// back and go out on w_out, shared with host requests from e_hreq in acceptance order. When a
// port is contained we walk the read table to mark its reads and answer its host requests with
// completer aborts on e_scpl.
module dpc_tracker #(
    parameter TRACKER_ENTRIES = 512,
    parameter TAG_BITS        = (TRACKER_ENTRIES > 512) ? 11 : 10
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                pwb_alloc_valid,
    input  wire [15:0]         pwb_alloc_rid,
    input  wire [9:0]          pwb_alloc_tag,
    input  wire [1:0]          pwb_alloc_port,
    input  wire [2:0]          pwb_alloc_tc,
    input  wire [2:0]          pwb_alloc_attr,
    input  wire [6:0]          pwb_alloc_addr,
    output wire [TAG_BITS-1:0] trk_alloc_tag,
    input  wire                pwb_np_drop,

    input  wire                pwb_hlook_valid,
    input  wire [7:0]          pwb_hlook_tag,
    input  wire [1:0]          pwb_hlook_port,
    input  wire                pwb_hlook_last,
    output wire                trk_hlook_hit,
    output wire [9:0]          trk_hlook_host_tag,

    input  wire [3:0]          pwb_contained,
    input  wire [3:0]          pwb_contain_start,
    input  wire [3:0]          pwb_hwalk_ok,
    output wire [3:0]          trk_walk_busy,
    output wire [3:0]          trk_abort_fence,
    input  wire [3:0]          pwb_drained,

    output reg                 trk_unexp_valid,
    output reg  [1:0]          trk_unexp_port,
    output reg                 trk_fabric_unexpected,
    output reg                 trk_fabric_malformed,
    output reg  [9:0]          trk_read_use,
    output wire [6:0]          trk_host_use,
    input  wire [15:0]         cfg_host_timeout,
    input  wire                pwb_accept_ok,
    input  wire                chk_in_empty,

    input  wire                e_cpl_valid,
    output reg                 e_cpl_ready,
    input  wire                e_cpl_sop,
    input  wire                e_cpl_eop,
    input  wire [1:0]          e_cpl_port,
    input  wire [127:0]        e_cpl_hdr,
    input  wire [511:0]        e_cpl_data,
    input  wire                e_cpl_flushed,

    input  wire                e_hreq_valid,
    output reg                 e_hreq_ready,
    input  wire [1:0]          e_hreq_port,
    input  wire [127:0]        e_hreq_hdr,
    input  wire [31:0]         e_hreq_data,

    output reg                 e_scpl_valid,
    input  wire                e_scpl_ready,
    output wire [1:0]          e_scpl_port,
    output wire [127:0]        e_scpl_hdr,

    output reg                 w_out_valid,
    input  wire                w_out_ready,
    output wire                w_out_sop,
    output wire                w_out_eop,
    output wire [1:0]          w_out_port,
    output wire [127:0]        w_out_hdr,
    output wire [511:0]        w_out_data,

    output reg                 w_in_np_credit
);

    localparam BANKS = TRACKER_ENTRIES / 128;
    localparam [3:0] BANK_COUNT  = BANKS[3:0];
    localparam [2:0] LAST_BANK   = BANK_COUNT[2:0] - 3'd1;
    localparam [9:0] ENTRY_COUNT = TRACKER_ENTRIES[9:0];

    // read-table word: rid [15:0], tag [25:16], tc [28:26], attr [31:29], address [38:32],
    // port [40:39], port contained at allocation [41]
    localparam READ_PORT_BIT = 39;
    localparam READ_DROP_BIT = 41;

    // host-table word: rid [15:0], tag [25:16], tc [28:26], attr [31:29], byte count [43:32],
    // address [50:44], port [52:51]
    localparam HOST_WORD_BITS = 53;
    localparam HOST_PORT_BIT  = 51;

    // e_cpl slot: data [511:0], hdr [639:512], port [641:640], eop [642], sop [643]
    localparam SLOT_BITS = 644;
    localparam SLOT_HDR  = 512;
    localparam SLOT_PORT = 640;
    localparam SLOT_EOP  = 642;
    localparam SLOT_SOP  = 643;

    // e_hreq slot: data [31:0], hdr [159:32], port [161:160], valid [162]
    localparam HOST_SLOT_BITS  = 163;
    localparam HOST_SLOT_HDR   = 32;
    localparam HOST_SLOT_PORT  = 160;
    localparam HOST_SLOT_VALID = 162;

    // lookup result: rid [15:0], tag [25:16], tc [28:26], attr [31:29], port [33:32],
    // rebuild [34], drop [35]
    localparam RESULT_BITS = 36;

    // reset generation
    // Neither flop has a reset. The generation toggles in the first cycle of every core reset,
    // so a tag issued before the reset never matches after it.
    reg rst_n_last;
    reg generation;

    always @(posedge clk) begin
        rst_n_last <= rst_n;
        if (rst_n_last && !rst_n) begin
            generation <= ~generation;
        end
    end

    // read table

    wire [7:0]   bank_cand_valid;
    wire [55:0]  bank_cand_row;
    wire [7:0]   bank_lookup_valid;
    wire [7:0]   bank_lookup_marked;
    wire [511:0] bank_read_word;
    wire [7:0]   bank_walk_done;

    reg  [2:0]   alloc_turn;
    reg  [3:0]   walk_pending;
    reg  [3:0]   walk_ports;
    reg          walk_running;

    // bank rotation: the first bank from alloc_turn on that has a candidate
    wire [7:0] turn_mask = 8'hff << alloc_turn;
    wire       turn_found;
    wire [2:0] turn_bank;
    wire       any_found;
    wire [2:0] any_bank;

    genvar bank;

    dpc_trk_first_one #(
        .WIDTH     (8),
        .INDEX_BITS(3)
    ) u_turn_first (
        .bits (bank_cand_valid & turn_mask),
        .found(turn_found),
        .index(turn_bank)
    );

    dpc_trk_first_one #(
        .WIDTH     (8),
        .INDEX_BITS(3)
    ) u_any_first (
        .bits (bank_cand_valid),
        .found(any_found),
        .index(any_bank)
    );

    wire [2:0] alloc_bank  = turn_found ? turn_bank : any_bank;
    wire       alloc_taken = pwb_alloc_valid && any_found;
    wire [9:0] alloc_index = {alloc_bank, bank_cand_row[7*alloc_bank +: 7]};
    wire [9:0] alloc_tag   = {generation, alloc_index[8:0]};

    // Above 512 entries the index needs a tenth bit, which travels in bit 0 of the
    // requester's function number.
    generate
        if (TAG_BITS > 10) begin : g_wide_tag
            assign trk_alloc_tag = {alloc_index[9], alloc_tag};
        end else begin : g_tag
            wire unused_alloc_high = alloc_index[9];
            assign trk_alloc_tag = alloc_tag;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_turn <= 3'd0;
        end else if (alloc_taken) begin
            alloc_turn <= (alloc_bank == LAST_BANK) ? 3'd0 : alloc_bank + 3'd1;
        end
    end

    wire [63:0] alloc_word = {22'd0, pwb_contained[pwb_alloc_port], pwb_alloc_port, pwb_alloc_addr,
                              pwb_alloc_attr, pwb_alloc_tc, pwb_alloc_tag, pwb_alloc_rid};

    // e_cpl capture and lookup

    // Beats are captured straight from the pins into four slots. A beat spends one cycle in
    // the lookup stage, is offered to w_out in the next, and its slot is freed one cycle after
    // the output register took it, so with the ready flop deciding a cycle ahead, four slots
    // are what full rate needs.
    reg  [1:0]  cpl_base;
    reg  [1:0]  cpl_head;
    reg  [3:0]  cpl_full;
    reg         look_fresh;

    // The function number extends the tag only with 11-bit tags; otherwise it is not held.
    localparam  LOOK_BITS     = (TAG_BITS > 10) ? 50 : 49;
    wire [49:0] look_q;
    wire        look_function = look_q[49];
    wire        look_valid    = look_fresh && look_q[48];
    wire        look_sop      = look_q[47];
    wire [1:0]  look_port     = look_q[46:45];
    wire [2:0]  look_fmt      = look_q[44:42];
    wire [4:0]  look_type     = look_q[41:37];
    wire        look_t9       = look_q[36];
    wire        look_t8       = look_q[35];
    wire [7:0]  look_tag      = look_q[34:27];
    wire [2:0]  look_status   = look_q[26:24];
    wire [11:0] look_bc       = look_q[23:12];
    wire [9:0]  look_len      = look_q[11:2];
    wire [1:0]  look_lower    = look_q[1:0];

    wire [1:0]  cpl_capture_slot = look_valid ? cpl_base + 2'd1 : cpl_base;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [49:0] look_d = {e_cpl_hdr[80], e_cpl_valid, e_cpl_sop, e_cpl_port, e_cpl_hdr[31:23],
                          e_cpl_hdr[19], e_cpl_hdr[79:72], e_cpl_hdr[47:45], e_cpl_hdr[43:32],
                          e_cpl_hdr[9:0], e_cpl_hdr[65:64]};
    /* verilator lint_on UNUSEDSIGNAL */

    dpc_trk_gated_reg #(
        .WIDTH(LOOK_BITS),
        .RESET(0)
    ) u_look (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (e_cpl_ready),
        .d      (look_d[LOOK_BITS-1:0]),
        .q      (look_q[LOOK_BITS-1:0])
    );

    generate
        if (LOOK_BITS < 50) begin : g_no_function
            assign look_q[49] = 1'b0;
        end
    endgenerate

    wire [4*SLOT_BITS-1:0] cpl_slot_q;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_cpl_slot
            localparam [1:0] SLOT_INDEX = slot;
            dpc_trk_gated_reg #(
                .WIDTH(SLOT_BITS),
                .RESET(0)
            ) u_slot (
                .clk    (clk),
                .rst_n  (rst_n),
                .scan_en(scan_en),
                .load   (e_cpl_ready && cpl_capture_slot == SLOT_INDEX),
                .d      ({e_cpl_sop, e_cpl_eop, e_cpl_port, e_cpl_hdr, e_cpl_data}),
                .q      (cpl_slot_q[slot*SLOT_BITS +: SLOT_BITS])
            );
        end
    endgenerate

    // classify and check
    wire        look_is_cpl = (look_fmt == 3'b000 || look_fmt == 3'b010) && look_type == 5'b01010;
    wire        look_is_mwr = (look_fmt == 3'b010 || look_fmt == 3'b011) && look_type == 5'b00000;
    wire [9:0]  look_index  = {(TAG_BITS > 10) && look_function, look_t8, look_tag};
    wire [2:0]  look_bank   = look_index[9:7];
    wire [6:0]  look_row    = look_index[6:0];
    wire        look_range  = {1'b0, look_bank} < BANK_COUNT;

    // The entry freed by the previous lookup still reads valid in this cycle.
    reg         result_free;
    reg  [9:0]  result_index;
    wire        look_refree = result_free && result_index == look_index;
    wire        look_match  = look_is_cpl && look_range && bank_lookup_valid[look_bank] && !look_refree &&
                              look_t9 == generation;

    // last completion of its read
    wire [12:0] look_byte_count = (look_bc == 12'd0) ? 13'd4096 : {1'b0, look_bc};
    wire [10:0] look_length     = (look_len == 10'd0) ? 11'd1024 : {1'b0, look_len};
    wire [12:0] look_limit      = {look_length, 2'b00} - {11'd0, look_lower};
    wire        look_last       = !look_fmt[1] || look_status != 3'b000 || look_byte_count <= look_limit;

    wire        look_head  = look_valid && look_sop;
    wire        look_free  = look_head && look_match && look_last;
    wire        look_keep  = (look_match && !bank_lookup_marked[look_bank]) ||
                             (look_is_mwr && !pwb_contained[look_port]);

    // result stage
    reg         result_valid;
    reg  [1:0]  result_slot;
    reg         result_sop;
    reg         result_rebuild;
    reg         result_first_drop;
    reg         tlp_drop;

    wire [2:0]  result_bank = result_index[9:7];
    wire [63:0] result_word = bank_read_word[64*result_bank +: 64];
    wire [28:0] unused_result_bits = {result_word[63:42], result_word[38:32]};
    wire        result_contained   = pwb_contained[result_word[READ_PORT_BIT +: 2]] || result_word[READ_DROP_BIT];
    wire        result_drop        = result_sop ? result_first_drop || (result_rebuild && result_contained) :
                                                  tlp_drop;
    wire [RESULT_BITS-1:0] result_now = {result_drop, result_rebuild, result_word[READ_PORT_BIT +: 2],
                                         result_word[31:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid          <= 1'b0;
            result_free           <= 1'b0;
            tlp_drop              <= 1'b0;
            trk_fabric_unexpected <= 1'b0;
            trk_fabric_malformed  <= 1'b0;
        end else begin
            result_valid          <= look_valid;
            result_free           <= look_free;
            if (result_valid && result_sop) begin
                tlp_drop <= result_drop;
            end
            trk_fabric_unexpected <= look_head && look_is_cpl && !look_match;
            trk_fabric_malformed  <= look_head && !look_is_cpl && !look_is_mwr;
        end
    end

    always @(posedge clk) begin
        result_slot       <= cpl_base;
        result_sop        <= look_sop;
        result_rebuild    <= look_sop && look_match;
        result_first_drop <= !look_keep;
        result_index      <= look_index;
    end

    wire [4*RESULT_BITS-1:0] cpl_result_q;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_cpl_result
            localparam [1:0] SLOT_INDEX = slot;
            dpc_trk_gated_reg #(
                .WIDTH(RESULT_BITS),
                .RESET(0)
            ) u_result (
                .clk    (clk),
                .rst_n  (rst_n),
                .scan_en(scan_en),
                .load   (result_valid && result_slot == SLOT_INDEX),
                .d      (result_now),
                .q      (cpl_result_q[slot*RESULT_BITS +: RESULT_BITS])
            );
        end
    endgenerate

    // read-table walk
    // A pass covers the ports that were waiting when it started. A port contained during a
    // pass waits for the next one, because the rows already read were not checked for it.
    wire walk_start = !walk_running && walk_pending != 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_pending <= 4'd0;
            walk_ports   <= 4'd0;
            walk_running <= 1'b0;
        end else if (walk_start) begin
            walk_pending <= pwb_contain_start;
            walk_ports   <= walk_pending;
            walk_running <= 1'b1;
        end else begin
            walk_pending <= walk_pending | pwb_contain_start;
            if (walk_running && &bank_walk_done) begin
                walk_ports   <= 4'd0;
                walk_running <= 1'b0;
            end
        end
    end

    // read banks

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            localparam [2:0] BANK_INDEX = bank;
            if (bank < BANKS) begin : g_used
                wire bank_alloc = alloc_taken && alloc_bank == BANK_INDEX;
                wire bank_match = look_bank == BANK_INDEX;

                dpc_trk_read_bank #(
                    .PORT_BIT(READ_PORT_BIT)
                ) u_bank (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .scan_en     (scan_en),
                    .alloc        (bank_alloc),
                    .alloc_word   (alloc_word),
                    .cand_valid   (bank_cand_valid[bank]),
                    .cand_row     (bank_cand_row[7*bank +: 7]),
                    .lookup_read  (look_head && look_is_cpl && bank_match),
                    .lookup_row   (look_row),
                    .lookup_valid (bank_lookup_valid[bank]),
                    .lookup_marked(bank_lookup_marked[bank]),
                    .read_word    (bank_read_word[64*bank +: 64]),
                    .free         (result_free && result_bank == BANK_INDEX),
                    .free_row     (result_index[6:0]),
                    .walk_start   (walk_start),
                    .walk_ports   (walk_ports),
                    .walk_done    (bank_walk_done[bank])
                );
            end else begin : g_unused
                assign bank_cand_valid[bank]        = 1'b0;
                assign bank_cand_row[7*bank +: 7]   = 7'd0;
                assign bank_lookup_valid[bank]      = 1'b0;
                assign bank_lookup_marked[bank]     = 1'b0;
                assign bank_read_word[64*bank +: 64] = 64'd0;
                assign bank_walk_done[bank]         = 1'b1;
            end
        end
    endgenerate

    // credits and use count
    reg       flushed_pin;
    reg       credit_open;
    reg [9:0] credit_count;

    wire credit_give = credit_open && credit_count != 10'd0;

    always @(posedge clk) begin
        flushed_pin <= e_cpl_flushed;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_open    <= 1'b0;
            credit_count   <= ENTRY_COUNT;
            w_in_np_credit <= 1'b0;
            trk_read_use   <= 10'd0;
        end else begin
            if (flushed_pin) begin
                credit_open <= 1'b1;
            end
            credit_count   <= credit_count + {9'd0, result_free} + {9'd0, pwb_np_drop} -
                              {9'd0, credit_give};
            w_in_np_credit <= credit_give;
            trk_read_use   <= trk_read_use + {9'd0, alloc_taken} - {9'd0, result_free};
        end
    end

    // e_hreq capture and host table

    // Requests wait in three slots. The oldest request without an entry takes one, or gets its
    // completer abort when its port is contained, and then waits for its turn on w_out, where
    // an aborted request leaves without a beat.
    reg  [1:0]  host_base;
    reg  [1:0]  host_head;
    reg  [2:0]  host_full;
    reg         host_fresh;
    reg  [2:0]  host_ready;
    reg  [2:0]  host_skip;
    reg  [20:0] host_entry;
    reg  [8:0]  host_ahead;
    reg         abort_read_pending;

    wire [3*HOST_SLOT_BITS-1:0] host_slot_q;

    wire [1:0] host_base_next    = (host_base == 2'd2) ? 2'd0 : host_base + 2'd1;
    wire       host_look_valid   = host_fresh && host_slot_q[host_base*HOST_SLOT_BITS + HOST_SLOT_VALID];
    wire [1:0] host_capture_slot = host_look_valid ? host_base_next : host_base;
    wire [2:0] host_in_look      = {host_base == 2'd2, host_base == 2'd1, host_base == 2'd0} & {3{host_look_valid}};
    wire [2:0] host_occupied     = host_full | host_in_look;

    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_host_slot
            localparam [1:0] SLOT_INDEX = slot;
            dpc_trk_gated_reg #(
                .WIDTH(HOST_SLOT_BITS),
                .RESET(0)
            ) u_slot (
                .clk    (clk),
                .rst_n  (rst_n),
                .scan_en(scan_en),
                .load   (e_hreq_ready && host_capture_slot == SLOT_INDEX),
                .d      ({e_hreq_valid, e_hreq_port, e_hreq_hdr, e_hreq_data}),
                .q      (host_slot_q[slot*HOST_SLOT_BITS +: HOST_SLOT_BITS])
            );
        end
    endgenerate

    // oldest request without an entry, as a one-hot slot
    wire [1:0] host_head_1  = (host_head == 2'd2) ? 2'd0 : host_head + 2'd1;
    wire [1:0] host_head_2  = (host_head == 2'd0) ? 2'd2 : host_head - 2'd1;
    wire [2:0] host_waiting = host_occupied & ~host_ready & ~host_skip;
    wire [2:0] host_rank0   = {host_head == 2'd2, host_head == 2'd1, host_head == 2'd0};
    wire [2:0] host_rank1   = {host_rank0[1], host_rank0[0], host_rank0[2]};
    wire [2:0] host_rank2   = {host_rank0[0], host_rank0[2], host_rank0[1]};
    wire       host_wait0   = |(host_waiting & host_rank0);
    wire       host_wait1   = |(host_waiting & host_rank1);
    wire [2:0] host_picked  = host_waiting & (host_rank0 | (host_rank1 & {3{!host_wait0}}) |
                                              (host_rank2 & {3{!host_wait0 && !host_wait1}}));

    // host-table word of each waiting request
    wire [3*HOST_WORD_BITS-1:0] host_slot_word;

    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_host_word
            localparam HDR = slot*HOST_SLOT_BITS + HOST_SLOT_HDR;
            wire [1:0] port   = host_slot_q[slot*HOST_SLOT_BITS + HOST_SLOT_PORT +: 2];
            wire       memory = host_slot_q[HDR+25 +: 4] == 4'b0000;
            wire [9:0] length = host_slot_q[HDR +: 10];
            wire [3:0] first_be = host_slot_q[HDR+32 +: 4];
            wire [3:1] last_be  = host_slot_q[HDR+37 +: 3];

            // Address[1:0] is the first enabled byte, because header bits [1:0] are PH
            wire [4:0] dword_addr = host_slot_q[HDR+29] ? host_slot_q[HDR+98 +: 5] : host_slot_q[HDR+66 +: 5];
            wire [1:0] first_byte = first_be[0] ? 2'd0 :
                                    first_be[1] ? 2'd1 :
                                    first_be[2] ? 2'd2 :
                                    first_be[3] ? 2'd3 : 2'd0;
            wire [6:0] addr   = memory ? {dword_addr, first_byte} : 7'd0;

            // Byte Count of the whole read: 4 x Length less the bytes disabled ahead of the
            // first enabled byte and behind the last. A one-dword read ends in First DW BE.
            wire [3:1] end_be    = (length == 10'd1) ? first_be[3:1] : last_be;
            wire [1:0] tail_trim = end_be[3] ? 2'd0 :
                                   end_be[2] ? 2'd1 :
                                   end_be[1] ? 2'd2 : 2'd3;
            wire [2:0]  trim       = memory ? {1'b0, first_byte} + {1'b0, tail_trim} : 3'd0;
            wire [11:0] byte_count = {length, 2'b00} - {9'd0, trim};

            assign host_slot_word[HOST_WORD_BITS*slot +: HOST_WORD_BITS] =
                {port, addr, byte_count, host_slot_q[HDR+18], host_slot_q[HDR+12 +: 2], host_slot_q[HDR+20 +: 3],
                 host_slot_q[HDR+23], host_slot_q[HDR+19], host_slot_q[HDR+40 +: 8], host_slot_q[HDR+48 +: 16]};
        end
    endgenerate

    wire [HOST_WORD_BITS-1:0] host_pick_word =
        ({HOST_WORD_BITS{host_picked[0]}} & host_slot_word[0 +: HOST_WORD_BITS]) |
        ({HOST_WORD_BITS{host_picked[1]}} & host_slot_word[HOST_WORD_BITS +: HOST_WORD_BITS]) |
        ({HOST_WORD_BITS{host_picked[2]}} & host_slot_word[2*HOST_WORD_BITS +: HOST_WORD_BITS]);
    wire [2:0]  host_slot_contained;

    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_host_contained
            wire [1:0] port = host_slot_word[HOST_WORD_BITS*slot + HOST_PORT_BIT +: 2];
            reg        seen_contained;

            // A request keeps its abort once its port was contained while it waited here,
            // even when the release comes before the abort register is free or before its
            // turn on w_out.
            always @(posedge clk) begin
                if (host_in_look[slot]) begin
                    seen_contained <= pwb_contained[port];
                end else if (pwb_contained[port]) begin
                    seen_contained <= 1'b1;
                end
            end

            assign host_slot_contained[slot] = pwb_contained[port] || (host_full[slot] && seen_contained);
        end
    endgenerate

    wire        host_cand_valid;
    wire [5:0]  host_cand_index;
    wire        host_cand_gen;
    wire        host_abort_ready;
    wire [63:0] host_read_word;
    wire [3:0]  host_port_busy;
    wire        host_alloc_last;
    wire        host_settled;
    reg         host_sent;
    reg  [5:0]  host_sent_index;
    reg         host_dropped;
    reg  [5:0]  host_dropped_index;

    // completer aborts
    // The abort register is loaded only while e_scpl is empty, so the load is certain and the
    // source can let go at once. Table aborts go first. They cannot starve a request to a
    // contained port for long, because no later request takes an entry while it waits.
    wire scpl_idle      = !e_scpl_valid && !abort_read_pending;
    wire abort_table_go = scpl_idle && host_abort_ready;
    wire abort_host_go  = scpl_idle && !host_abort_ready && (host_picked & host_slot_contained) != 3'd0;
    wire host_alloc     = host_cand_valid && (host_picked & ~host_slot_contained) != 3'd0;

    dpc_trk_host_table #(
        .PORT_BIT(HOST_PORT_BIT)
    ) u_host (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .generation      (generation),
        .cfg_host_timeout(cfg_host_timeout),
        .accept_ok       (pwb_accept_ok),
        .in_empty        (chk_in_empty),
        .hwalk_ok        (pwb_hwalk_ok),
        .alloc           (host_alloc),
        .alloc_word      (host_pick_word),
        .cand_valid      (host_cand_valid),
        .cand_index      (host_cand_index),
        .cand_gen        (host_cand_gen),
        .lookup_valid    (pwb_hlook_valid),
        .lookup_tag      (pwb_hlook_tag),
        .lookup_port     (pwb_hlook_port),
        .lookup_last     (pwb_hlook_last),
        .lookup_hit      (trk_hlook_hit),
        .abort_ready     (host_abort_ready),
        .abort_commit    (abort_table_go),
        .read_word       (host_read_word),
        .sent_valid      (host_sent),
        .sent_index      (host_sent_index),
        .dropped_valid   (host_dropped),
        .dropped_index   (host_dropped_index),
        .abort_fence     (trk_abort_fence),
        .port_drained    (pwb_drained),
        .port_busy       (host_port_busy),
        .use_count       (trk_host_use),
        .alloc_last      (host_alloc_last),
        .reset_settled   (host_settled)
    );

    wire [63-HOST_WORD_BITS:0] unused_host_word = host_read_word[63:HOST_WORD_BITS];

    assign trk_hlook_host_tag = host_read_word[25:16];

    always @(posedge clk) begin
        if (!rst_n) begin
            trk_unexp_valid <= 1'b0;
        end else begin
            trk_unexp_valid <= pwb_hlook_valid && !trk_hlook_hit;
        end
    end

    always @(posedge clk) begin
        trk_unexp_port <= pwb_hlook_port;
    end

    // host-table walk
    reg [3:0] hwalk_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            hwalk_pending <= 4'd0;
        end else begin
            hwalk_pending <= (hwalk_pending & ~(pwb_hwalk_ok & ~host_port_busy)) | pwb_contain_start;
        end
    end

    assign trk_walk_busy = walk_pending | walk_ports | hwalk_pending | pwb_contain_start;

    // abort register
    // Only the fields that vary are flops. The rest of the completer-abort header is constant:
    // Fmt 000, Type 01010, Length 0, completer ID 0, status CA, BCM 0 and dword 3 zero.
    wire        scpl_load = e_scpl_ready || !e_scpl_valid;
    wire [HOST_WORD_BITS-1:0] scpl_word = abort_read_pending ? host_read_word[HOST_WORD_BITS-1:0] : host_pick_word;
    wire [HOST_WORD_BITS-1:0] scpl_q;

    dpc_trk_gated_reg #(
        .WIDTH(HOST_WORD_BITS),
        .RESET(0)
    ) u_scpl (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (scpl_load),
        .d      (scpl_word),
        .q      (scpl_q)
    );

    assign e_scpl_port = scpl_q[HOST_PORT_BIT +: 2];
    assign e_scpl_hdr  = {32'd0, scpl_q[15:0], scpl_q[23:16], 1'b0, scpl_q[50:44],
                          16'd0, 3'b100, 1'b0, scpl_q[43:32],
                          3'b000, 5'b01010, scpl_q[25], scpl_q[28:26], scpl_q[24], scpl_q[31], 4'd0,
                          scpl_q[30:29], 12'd0};

    always @(posedge clk) begin
        if (!rst_n) begin
            e_scpl_valid       <= 1'b0;
            abort_read_pending <= 1'b0;
        end else begin
            if (scpl_load) begin
                e_scpl_valid <= abort_host_go || abort_read_pending;
            end
            abort_read_pending <= abort_table_go;
        end
    end

    // w_out merge

    // The output register loads whenever it is empty or w_out_ready is high, which needs the
    // pin in its load enable, because a sender with a registered output must know at the edge
    // whether its beat was taken. Everything else works on the registered copy one cycle later:
    // a source offered in the last cycle was taken if the register was empty or ready was high.
    reg        out_ready_last;
    reg        out_was_empty;
    reg        offer_cpl_last;
    reg        offer_host_last;
    reg  [2:0] cpl_open;
    reg        cpl_drop_sop_last;
    reg        cpl_mid;

    wire out_taken    = out_ready_last || out_was_empty;
    wire cpl_confirm  = offer_cpl_last && out_taken;
    wire host_confirm = offer_host_last && out_taken;
    wire cpl_hold     = offer_cpl_last && !out_taken;
    wire host_hold    = offer_host_last && !out_taken;

    // slot flags
    wire [3:0] cpl_slot_sop;
    wire [3:0] cpl_slot_eop;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_flags
            assign cpl_slot_sop[slot] = cpl_slot_q[slot*SLOT_BITS + SLOT_SOP];
            assign cpl_slot_eop[slot] = cpl_slot_q[slot*SLOT_BITS + SLOT_EOP];
        end
    endgenerate

    // e_cpl head
    wire [1:0]             cpl_head_now    = cpl_head + {1'b0, cpl_confirm};
    wire [SLOT_BITS-1:0]   cpl_head_slot   = cpl_slot_q[cpl_head_now*SLOT_BITS +: SLOT_BITS];
    wire                   cpl_head_full   = cpl_full[cpl_head_now];
    wire                   cpl_head_sop    = cpl_head_slot[SLOT_SOP];
    wire                   cpl_head_fresh  = result_valid && result_slot == cpl_head_now;
    wire [RESULT_BITS-1:0] cpl_head_result = cpl_head_fresh ? result_now :
                                                             cpl_result_q[cpl_head_now*RESULT_BITS +: RESULT_BITS];
    wire                   cpl_head_drop   = cpl_head_result[35];
    wire                   cpl_continue    = cpl_head_full && !cpl_head_sop;
    wire                   cpl_mid_now     = cpl_confirm ? !cpl_slot_eop[cpl_head] : cpl_mid;
    wire                   cpl_confirm_sop = cpl_confirm && cpl_slot_sop[cpl_head];

    // e_hreq head
    // Each request counts the e_cpl TLPs accepted before it that have not reached the head
    // yet, and takes its turn when that count is zero and no TLP is half sent. The counts take
    // off a dropped TLP one cycle late, to keep the SRAM read out of this path.
    wire [1:0] cpl_sop_pops    = {1'b0, cpl_confirm_sop} + {1'b0, cpl_drop_sop_last};
    wire [2:0] cpl_open_next   = cpl_open + {2'd0, look_head} - {1'b0, cpl_sop_pops};
    wire [1:0] host_head_now   = host_confirm ? host_head_1 : host_head;
    wire [2:0] host_head_ahead = host_in_look[host_head_now] ? cpl_open + {2'd0, look_head} :
                                                           host_ahead[3*host_head_now +: 3];
    wire       host_first      = host_occupied[host_head_now] && host_head_ahead == {1'b0, cpl_sop_pops} &&
                                 !cpl_mid_now;

    wire [HOST_SLOT_VALID-1:0] host_head_slot = host_slot_q[host_head_now*HOST_SLOT_BITS +: HOST_SLOT_VALID];
    wire [127:0] host_head_hdr  = host_head_slot[HOST_SLOT_HDR +: 128];
    wire [1:0]   host_head_port = host_head_slot[HOST_SLOT_PORT +: 2];

    // pick the source
    wire pick_cpl  = cpl_hold || (!host_hold && cpl_head_full && (cpl_continue || !host_first));
    wire pick_host = host_hold || (!cpl_hold && !cpl_continue && host_first);

    wire cpl_drop_now  = pick_cpl && !cpl_hold && cpl_head_drop;
    wire offer_cpl     = pick_cpl && !cpl_drop_now;

    // The head request goes once it has its entry, or in the cycle it takes one. A request
    // whose port was contained while it waited for its turn is not sent, and the host walk
    // answers its entry instead. That holds for a request already offered to a stalled output
    // register too: nothing was loaded, so we withdraw the offer rather than hold it.
    wire host_head_new       = host_cand_valid && host_picked[host_head_now];
    wire host_head_contained = host_slot_contained[host_head_now];
    wire host_head_ready     = host_ready[host_head_now] || host_head_new;
    wire offer_host          = pick_host && host_head_ready && !host_head_contained;
    wire host_skip_pop       = pick_host &&
                               (host_skip[host_head_now] || (host_ready[host_head_now] && host_head_contained));

    // rebuilt headers
    wire [127:0] cpl_head_hdr = cpl_head_slot[SLOT_HDR +: 128];
    reg  [127:0] cpl_out_hdr;

    always @(*) begin
        cpl_out_hdr = cpl_head_hdr;
        if (cpl_head_result[34]) begin
            cpl_out_hdr[95:80] = cpl_head_result[15:0];
            cpl_out_hdr[79:72] = cpl_head_result[23:16];
            cpl_out_hdr[23]    = cpl_head_result[25];
            cpl_out_hdr[22:20] = cpl_head_result[28:26];
            cpl_out_hdr[19]    = cpl_head_result[24];
            cpl_out_hdr[18]    = cpl_head_result[31];
            cpl_out_hdr[13:12] = cpl_head_result[30:29];
        end
    end

    wire [1:0] cpl_out_port = cpl_head_result[34] ? cpl_head_result[33:32] : cpl_head_slot[SLOT_PORT +: 2];

    wire [6:0] host_head_entry = host_ready[host_head_now] ? host_entry[7*host_head_now +: 7] :
                                                         {host_cand_gen, host_cand_index};
    reg  [127:0] host_out_hdr;

    always @(*) begin
        host_out_hdr        = host_head_hdr;
        host_out_hdr[47:40] = {generation, host_head_entry};
        host_out_hdr[23]    = 1'b0;
        host_out_hdr[19]    = 1'b0;
    end

    // output register
    wire         out_load      = w_out_ready || !w_out_valid;
    wire [127:0] out_next_hdr  = pick_host ? host_out_hdr : cpl_out_hdr;
    wire [1:0]   out_next_port = pick_host ? host_head_port : cpl_out_port;
    wire [31:0]  out_next_low  = pick_host ? host_head_slot[31:0] : cpl_head_slot[31:0];
    wire         out_next_sop  = pick_host || cpl_head_sop;
    wire         out_next_eop  = pick_host || cpl_head_slot[SLOT_EOP];
    wire [643:0] out_q;

    // Copies of the slot-select flops for the data bits. With one select net for all 644 bits,
    // the routed select lost about 200 ps in wire and slew (run final_4). The 480 data bits,
    // which only follow the e_cpl head, now take their select from a copy of the flops behind
    // it for each group of 60 bits. keep stops synthesis from merging the copies again.
    localparam OUT_GROUPS     = 8;
    localparam OUT_GROUP_BITS = 480 / OUT_GROUPS;
    wire [479:0] out_next_data;
    genvar       group;

    generate
        for (group = 0; group < OUT_GROUPS; group = group + 1) begin : g_out_select
            reg [1:0] head_copy;
            reg       offer_copy;
            reg       ready_copy;
            reg       empty_copy;

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n) begin
                    head_copy  <= 2'd0;
                    offer_copy <= 1'b0;
                end else begin
                    head_copy  <= cpl_head_now + {1'b0, cpl_drop_now};
                    offer_copy <= offer_cpl;
                end
                ready_copy <= w_out_ready;
                empty_copy <= !w_out_valid;
            end

            wire [1:0] head_now = head_copy + {1'b0, offer_copy && (ready_copy || empty_copy)};

            assign out_next_data[group*OUT_GROUP_BITS +: OUT_GROUP_BITS] =
                cpl_slot_q[head_now*SLOT_BITS + 32 + group*OUT_GROUP_BITS +: OUT_GROUP_BITS];
        end
    endgenerate

    dpc_trk_gated_reg #(
        .WIDTH(644),
        .RESET(0)
    ) u_out (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (out_load),
        .d      ({out_next_sop, out_next_eop, out_next_port, out_next_hdr, out_next_data, out_next_low}),
        .q      (out_q)
    );

    assign w_out_sop  = out_q[643];
    assign w_out_eop  = out_q[642];
    assign w_out_port = out_q[641:640];
    assign w_out_hdr  = out_q[639:512];
    assign w_out_data = out_q[511:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            w_out_valid <= 1'b0;
        end else if (out_load) begin
            w_out_valid <= offer_cpl || offer_host;
        end
    end

    always @(posedge clk) begin
        out_ready_last <= w_out_ready;
        out_was_empty  <= !w_out_valid;
    end

    // host requests leaving the block, for the host table's ages and aborts
    reg out_host;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_host     <= 1'b0;
            host_sent    <= 1'b0;
            host_dropped <= 1'b0;
        end else begin
            if (out_load) begin
                out_host <= offer_host;
            end
            host_sent    <= w_out_valid && w_out_ready && out_host;
            host_dropped <= host_skip_pop && host_ready[host_head_now];
        end
    end

    always @(posedge clk) begin
        host_sent_index    <= w_out_hdr[45:40];
        host_dropped_index <= host_entry[7*host_head_now +: 6];
    end

    // slot bookkeeping and ready flops
    wire [2:0] cpl_full_count  = {2'd0, cpl_full[0]} + {2'd0, cpl_full[1]} + {2'd0, cpl_full[2]} +
                                 {2'd0, cpl_full[3]};
    wire [2:0] host_full_count = {2'd0, host_full[0]} + {2'd0, host_full[1]} + {2'd0, host_full[2]};

    // occupancy after this edge, counting a capture whenever ready is high
    wire [2:0] cpl_after  = cpl_full_count + {2'd0, look_valid} + {2'd0, e_cpl_ready} -
                            {2'd0, cpl_confirm};
    wire [2:0] host_after = host_full_count + {2'd0, host_look_valid} + {2'd0, e_hreq_ready} -
                            {2'd0, host_confirm};

    // Every request in the slots may still need an entry, so the table counts as full before
    // its last entry is taken.
    wire [7:0] host_claims = {1'b0, trk_host_use} + {7'd0, host_alloc_last} + {5'd0, host_full_count} +
                             {7'd0, host_look_valid} + {7'd0, e_hreq_ready};

    wire [2:0] host_head_mask = {host_head_now == 2'd2, host_head_now == 2'd1, host_head_now == 2'd0};
    wire [2:0] host_pops      = (host_rank0 & {3{host_confirm}}) | (host_head_mask & {3{host_skip_pop}});

    always @(posedge clk) begin
        if (!rst_n) begin
            cpl_base          <= 2'd0;
            cpl_head          <= 2'd0;
            cpl_full          <= 4'd0;
            look_fresh        <= 1'b0;
            e_cpl_ready       <= 1'b0;
            cpl_open          <= 3'd0;
            cpl_drop_sop_last <= 1'b0;
            cpl_mid           <= 1'b0;
            offer_cpl_last    <= 1'b0;
            host_base         <= 2'd0;
            host_head         <= 2'd0;
            host_full         <= 3'd0;
            host_ready        <= 3'd0;
            host_skip         <= 3'd0;
            host_fresh        <= 1'b0;
            e_hreq_ready      <= 1'b0;
            offer_host_last   <= 1'b0;
        end else begin
            // e_cpl slots
            cpl_base   <= cpl_capture_slot;
            look_fresh <= e_cpl_ready;
            if (look_valid) begin
                cpl_full[cpl_base] <= 1'b1;
            end
            if (cpl_confirm) begin
                cpl_full[cpl_head] <= 1'b0;
            end
            if (cpl_drop_now) begin
                cpl_full[cpl_head_now] <= 1'b0;
            end
            cpl_head          <= cpl_head_now + {1'b0, cpl_drop_now};
            e_cpl_ready       <= (cpl_after <= 3'd3);
            cpl_open          <= cpl_open_next;
            cpl_drop_sop_last <= cpl_drop_now && cpl_head_sop;
            cpl_mid           <= cpl_drop_now ? !cpl_head_slot[SLOT_EOP] : cpl_mid_now;
            offer_cpl_last    <= offer_cpl;

            // e_hreq slots
            host_base  <= host_capture_slot;
            host_fresh <= e_hreq_ready;
            host_full  <= (host_full | host_in_look) & ~host_pops;
            host_ready <= (host_ready | (host_picked & {3{host_alloc}})) & ~host_pops;
            host_skip  <= (host_skip | (host_picked & {3{abort_host_go}})) & ~host_pops;
            if (host_confirm && host_skip_pop) begin
                host_head <= host_head_2;
            end else if (host_confirm || host_skip_pop) begin
                host_head <= host_head_1;
            end
            e_hreq_ready    <= host_settled && (host_after <= 3'd2) && (host_claims <= 8'd63);
            offer_host_last <= offer_host;
        end
    end

    // per-slot entry and e_cpl TLPs ahead
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_host_meta
            always @(posedge clk) begin
                if (host_alloc && host_picked[slot]) begin
                    host_entry[7*slot +: 7] <= {host_cand_gen, host_cand_index};
                end
                if (host_in_look[slot]) begin
                    host_ahead[3*slot +: 3] <= cpl_open_next;
                end else begin
                    host_ahead[3*slot +: 3] <= host_ahead[3*slot +: 3] - {1'b0, cpl_sop_pops};
                end
            end
        end
    endgenerate

endmodule
