// Host table: 64 outstanding host requests, their lookups, timeouts and abort selection
module dpc_trk_host_table #(
    parameter PORT_BIT = 49
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        generation,
    input  wire [15:0] cfg_host_timeout,
    input  wire        accept_ok,
    input  wire        in_empty,
    input  wire [3:0]  hwalk_ok,

    input  wire        alloc,
    input  wire [PORT_BIT+1:0] alloc_word,
    output wire        cand_valid,
    output wire [5:0]  cand_index,
    output wire        cand_gen,

    input  wire        lookup_valid,
    input  wire [7:0]  lookup_tag,
    input  wire [1:0]  lookup_port,
    input  wire        lookup_last,
    output wire        lookup_hit,

    output wire        abort_ready,
    input  wire        abort_commit,
    output wire [63:0] read_word,

    input  wire        sent_valid,
    input  wire [5:0]  sent_index,
    input  wire        dropped_valid,
    input  wire [5:0]  dropped_index,
    output wire [3:0]  abort_fence,
    input  wire [3:0]  port_drained,

    output wire [3:0]  port_busy,
    output reg  [6:0]  use_count,
    output reg         alloc_last,
    output wire        reset_settled
);

    wire [63:0]  valid;
    wire [63:0]  left;
    wire [63:0]  held;
    wire [63:0]  entry_gen;
    wire [127:0] entry_port;
    wire [127:0] entry_age;

    wire [63:0]  cand_mask;
    reg  [5:0]   abort_index;
    reg          abort_found;
    reg          abort_read;
    reg  [3:0]   walk_ok;
    reg          free_last;
    reg  [7:0]   prescale;
    reg          win_open;
    wire [15:0]  tick_count;
    wire         tick;

    wire [1:0] alloc_port = alloc_word[PORT_BIT +: 2];

    // lookup by the device's completion
    wire [5:0] lookup_index = lookup_tag[5:0];
    wire [1:0] lookup_entry_port = entry_port[2*lookup_index +: 2];

    assign lookup_hit = lookup_valid && valid[lookup_index] && entry_gen[lookup_index] == lookup_tag[6] &&
                        generation == lookup_tag[7] && lookup_entry_port == lookup_port;

    wire lookup_free = lookup_hit && lookup_last;

    // A lookup and an abort never meet in one cycle, since an abort waits for a cycle without
    // a lookup. One index therefore serves the SRAM read and the generation update.
    wire [5:0] touch_index = lookup_valid ? lookup_index : abort_index;

    // row decoders
    wire [63:0] alloc_mask;
    wire [63:0] free_mask;
    wire [63:0] abort_mask;
    wire [63:0] touch_mask;
    wire [63:0] left_mask;
    wire [63:0] unhold_mask;
    wire [3:0]  unhold;

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
            localparam [5:0] ENTRY_INDEX = entry;
            assign alloc_mask[entry] = alloc && cand_mask[entry];
            assign free_mask[entry]  = lookup_free && (lookup_index == ENTRY_INDEX);
            assign abort_mask[entry] = abort_commit && (abort_index == ENTRY_INDEX);
            assign touch_mask[entry] = touch_index == ENTRY_INDEX;
            assign left_mask[entry]  = (sent_valid && sent_index == ENTRY_INDEX) ||
                                       (dropped_valid && dropped_index == ENTRY_INDEX);
            assign unhold_mask[entry] = unhold[entry_port[2*entry +: 2]];
        end
    endgenerate

    dpc_trk_free_list #(
        .ENTRIES   (64),
        .INDEX_BITS(6),
        .ROTATE    (1)
    ) u_free (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_use    (valid | held),
        .take      (alloc),
        .cand_valid(cand_valid),
        .cand_index(cand_index),
        .cand_mask (cand_mask)
    );

    assign cand_gen = entry_gen[cand_index];

    // entry state
    dpc_trk_gated_reg #(
        .WIDTH(64),
        .RESET(1)
    ) u_valid (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (alloc || lookup_free || abort_commit),
        .d      ((valid & ~free_mask & ~abort_mask) | alloc_mask),
        .q      (valid)
    );

    // An entry ages, and can be aborted, only once its request has left the block: sent on
    // w_out, or dropped from the input slots because its port was contained. A request still
    // on its way out is never aborted under it.
    dpc_trk_gated_reg #(
        .WIDTH(64),
        .RESET(0)
    ) u_left (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (alloc || sent_valid || dropped_valid),
        .d      ((left & ~alloc_mask) | left_mask),
        .q      (left)
    );

    // An aborted entry is held until w_in has been empty at an edge at which its abort was on
    // e_scpl or later, and every TLP of its port accepted before that edge has passed the gate. An
    // answer sent before the abort, buffered or still in front of w_in, then misses at its
    // lookup instead of matching the entry's next request once the one-bit generation comes
    // round. The gate opens on the registered abort candidate, since the commit itself arrives
    // too late for its enable.
    dpc_trk_gated_reg #(
        .WIDTH(64),
        .RESET(1)
    ) u_held (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (abort_found || (held != 64'd0)),
        .d      ((held & ~unhold_mask) | abort_mask),
        .q      (held)
    );

    // Every free toggles the entry's generation, so a completion for its earlier use misses.
    // Only the enable waits for the hit. The data is formed from the index alone, to keep the
    // hit decision off the D path of the 64 flops.
    dpc_trk_gated_reg #(
        .WIDTH(64),
        .RESET(1)
    ) u_gen (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (abort_commit || lookup_free),
        .d      (entry_gen ^ touch_mask),
        .q      (entry_gen)
    );

    reg [127:0] port_next;
    reg [127:0] age_next;
    integer     slot;

    always @(*) begin
        for (slot = 0; slot < 64; slot = slot + 1) begin
            port_next[2*slot +: 2] = alloc_mask[slot] ? alloc_port : entry_port[2*slot +: 2];
            if (alloc_mask[slot]) begin
                age_next[2*slot +: 2] = 2'd0;
            end else if (tick && valid[slot] && left[slot] && entry_age[2*slot +: 2] != 2'd3) begin
                age_next[2*slot +: 2] = entry_age[2*slot +: 2] + 2'd1;
            end else begin
                age_next[2*slot +: 2] = entry_age[2*slot +: 2];
            end
        end
    end

    dpc_trk_gated_reg #(
        .WIDTH(128),
        .RESET(0)
    ) u_port (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (alloc),
        .d      (port_next),
        .q      (entry_port)
    );

    // ages count timer ticks and stop at 3
    dpc_trk_gated_reg #(
        .WIDTH(128),
        .RESET(0)
    ) u_age (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (alloc || tick),
        .d      (age_next),
        .q      (entry_age)
    );

    // timeout timer
    // The timer counts only cycles in which w_in is open. win_open is w_in_ready, registered from
    // the same buffer signal, apart from its reset value: it is high in the first cycle after the
    // core reset, where w_in_ready is still low. While the block refuses w_in, a device answer
    // sent in time can be kept in front of w_in, so that time must not age the entries.
    wire tick_wrap = win_open && prescale == 8'hff;

    assign tick = tick_wrap && tick_count >= cfg_host_timeout;

    always @(posedge clk) begin
        if (!rst_n) begin
            prescale <= 8'd0;
            win_open <= 1'b1;
        end else begin
            prescale <= prescale + {7'd0, win_open};
            win_open <= accept_ok;
        end
    end

    dpc_trk_gated_reg #(
        .WIDTH(16),
        .RESET(1)
    ) u_tick (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (tick_wrap),
        .d      (tick ? 16'd0 : tick_count + 16'd1),
        .q      (tick_count)
    );

    // ticks since the core reset, up to three
    // A new request waits for the third, so that every answer to a request from before the
    // reset has come back or is overdue before a tag can repeat.
    reg [1:0] reset_ticks;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_ticks <= 2'd0;
        end else if (tick && reset_ticks != 2'd3) begin
            reset_ticks <= reset_ticks + 2'd1;
        end
    end

    assign reset_settled = reset_ticks == 2'd3;

    // abort selection
    // The candidate is one cycle old, so it is checked again against the live state.
    wire [63:0] abort_need;

    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_need
            assign abort_need[entry] = valid[entry] && left[entry] &&
                                       (entry_age[2*entry +: 2] == 2'd3 || walk_ok[entry_port[2*entry +: 2]]);
        end
    endgenerate

    wire       next_found;
    wire [5:0] next_index;

    dpc_trk_first_one #(
        .WIDTH     (64),
        .INDEX_BITS(6)
    ) u_abort (
        .bits (abort_need),
        .found(next_found),
        .index(next_index)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            abort_found <= 1'b0;
            abort_read  <= 1'b0;
            walk_ok     <= 4'd0;
        end else begin
            abort_found <= next_found;
            abort_read  <= abort_commit;
            walk_ok     <= hwalk_ok;
        end
    end

    always @(posedge clk) begin
        abort_index <= next_index;
    end

    assign abort_ready = abort_found && abort_need[abort_index] && !lookup_valid;

    // live entries per port
    // An abort leaves the count when its word comes out of the SRAM, a cycle after the
    // commit, so a port stays busy until its last abort is on its way to e_scpl. Allocations
    // and lookup frees are counted a cycle late too, which is safe because a contained port
    // never allocates and a late free only keeps the port busy a cycle longer.
    reg  [1:0]  alloc_port_last;
    reg  [1:0]  free_port_last;
    wire [1:0]  abort_port = read_word[PORT_BIT +: 2];

    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_last <= 1'b0;
        end else begin
            alloc_last <= alloc;
        end
    end

    always @(posedge clk) begin
        alloc_port_last <= alloc_port;
        free_port_last  <= lookup_port;
    end

    // The abort's port waits for an empty w_in, which then starts the gate's count of that
    // port's buffered TLPs. The abort is on e_scpl from the edge after port_abort, so the
    // first edge that counts is that one, seen as in_empty in the cycle after it. The port's held entries are let go once the count
    // is out, but never while the port waits or in the cycle of a new abort.
    wire [27:0] held_count;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            localparam [1:0] PORT_INDEX = port;
            wire       port_alloc = alloc_last && alloc_port_last == PORT_INDEX;
            wire       port_free  = free_last && !abort_read && free_port_last == PORT_INDEX;
            wire       port_abort = abort_read && abort_port == PORT_INDEX;
            reg  [6:0] count;
            reg  [6:0] held_entries;
            reg        wait_empty;

            always @(posedge clk) begin
                if (!rst_n) begin
                    count        <= 7'd0;
                    held_entries <= 7'd0;
                end else begin
                    count        <= count + {6'd0, port_alloc} - {6'd0, port_free} - {6'd0, port_abort};
                    held_entries <= unhold[port] ? 7'd0 : held_entries + {6'd0, port_abort};
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    wait_empty <= 1'b0;
                end else begin
                    wait_empty <= port_abort || (wait_empty && !in_empty);
                end
            end

            assign port_busy[port]         = count != 7'd0;
            assign abort_fence[port]       = wait_empty && in_empty;
            assign unhold[port]            = port_drained[port] && !port_abort && !wait_empty;
            assign held_count[7*port +: 7] = unhold[port] ? held_entries : 7'd0;
        end
    endgenerate

    // entries in use or held, an allocation counted a cycle late
    reg       lookup_free_last;
    reg [6:0] unheld;

    always @(posedge clk) begin
        if (!rst_n) begin
            free_last        <= 1'b0;
            lookup_free_last <= 1'b0;
            unheld           <= 7'd0;
            use_count        <= 7'd0;
        end else begin
            free_last        <= lookup_free || abort_commit;
            lookup_free_last <= lookup_free;
            unheld           <= held_count[0 +: 7] + held_count[7 +: 7] + held_count[14 +: 7] +
                                held_count[21 +: 7];
            use_count        <= use_count + {6'd0, alloc_last} - {6'd0, lookup_free_last} - unheld;
        end
    end

    // The SRAM write is one cycle behind the allocation, to keep the slot selection out of the
    // macro's setup. Nothing reads an entry that early: its request has not reached w_out yet,
    // and it is neither expired nor in a walk.
    reg  [5:0]          write_index;
    wire [PORT_BIT+1:0] write_word;

    always @(posedge clk) begin
        if (alloc) begin
            write_index <= cand_index;
        end
    end

    dpc_trk_gated_reg #(
        .WIDTH(PORT_BIT + 2),
        .RESET(0)
    ) u_write (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (alloc),
        .d      (alloc_word),
        .q      (write_word)
    );

    dpc_sram_2p_64x64 u_sram (
        .clk    (clk),
        .wr_en  (alloc_last),
        .wr_addr(write_index),
        .wr_data({{(62 - PORT_BIT){1'b0}}, write_word}),
        .rd_en  (lookup_valid || abort_commit),
        .rd_addr(touch_index),
        .rd_data(read_word)
    );

endmodule
