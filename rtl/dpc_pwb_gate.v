// Commit gate and containment state of the four ports.
// Each cycle the gate decides the head TLP of the buffer: it is released when it is clean, not
// blocked and below its port's mark, and dropped otherwise. A triggering TLP sets its port's
// mark to its own number, or moves a valid mark down to it, in the same cycle, so the next TLP
// of the port already meets the new mark. The gate counts the numbers it has passed per port,
// and marks, software triggers and releases are kept here too.
module dpc_pwb_gate (
    input  wire        clk,
    input  wire        rst_n,

    // head of the buffer
    input  wire        head_valid,
    input  wire [1:0]  head_port,
    input  wire [1:0]  head_kind,
    input  wire        head_blocked,
    input  wire        head_clean,
    input  wire [1:0]  head_trigger,
    input  wire        egress_free,
    output wire        advance,
    output wire        push,

    // TLPs entering the buffer
    input  wire        new_tlp,
    input  wire [1:0]  new_port,
    input  wire        new_blocked,

    // tracker
    output wire        pwb_alloc_valid,
    output wire        pwb_hlook_valid,
    input  wire        trk_hlook_hit,
    output reg         pwb_np_drop,
    input  wire [3:0]  trk_walk_busy,
    output wire [3:0]  pwb_hwalk_ok,
    input  wire [3:0]  trk_abort_fence,
    output wire [3:0]  pwb_drained,

    // containment
    input  wire [39:0] chk_seq_next,
    input  wire [3:0]  reg_sw_trigger,
    input  wire [3:0]  reg_release,
    output reg  [3:0]  pwb_contained,
    output reg  [3:0]  pwb_contain_start,
    output wire [39:0] pwb_mark,
    output wire [7:0]  pwb_reason,
    output reg  [3:0]  pwb_release_pending
);

    localparam [1:0] KIND_MRD      = 2'd1;
    localparam [1:0] KIND_CPL      = 2'd2;
    localparam [1:0] KIND_CONSUMED = 2'd3;

    // A TLP numbered s lies below mark m when (m - s) mod 1024 is 1 to 512
    function lies_below;
        input [9:0] distance;
        begin
            lies_below = (distance != 10'd0) && (!distance[9] || distance[8:0] == 9'd0);
        end
    endfunction

    // Decision. Whether the next TLP of each port lies below its mark, which it always does
    // while the port has none, is kept in a register, so the gate only selects it by port.
    reg [3:0] below;

    wire release_ok = head_clean && !head_blocked && below[head_port] &&
                      head_kind != KIND_CONSUMED;
    wire released = advance && release_ok;

    assign advance = head_valid && (!release_ok || egress_free);
    assign pwb_alloc_valid = released && head_kind == KIND_MRD;
    assign pwb_hlook_valid = released && head_kind == KIND_CPL;
    assign push = released && (head_kind != KIND_CPL || trk_hlook_hit);

    wire triggered = advance && head_trigger != 2'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            pwb_np_drop <= 1'b0;
        end else begin
            pwb_np_drop <= advance && !release_ok && head_kind == KIND_MRD;
        end
    end

    // Per-port state
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            localparam [1:0] PORT = port;

            reg [9:0] passed;
            reg [9:0] mark;
            reg [1:0] reason;
            reg [7:0] buffered;
            reg [7:0] unblocked;
            reg [7:0] fenced;

            wire at_gate = advance && head_port == PORT;
            wire arriving = new_tlp && new_port == PORT;
            wire hit_by_trigger = triggered && head_port == PORT;
            wire moves_down = hit_by_trigger && !head_blocked && below[port];

            // Distances to the mark for this and the next gate count, all from registers
            wire [9:0] to_mark = mark - passed;
            wire [9:0] to_mark_after = to_mark - 10'd1;
            wire [9:0] to_next = chk_seq_next[10 * port +: 10] - passed;
            wire [9:0] to_next_after = to_next - 10'd1;

            // The release waits for the walks and for every TLP of the port to pass the gate,
            // including one that is being numbered in this cycle.
            wire release_now = pwb_release_pending[port] && !trk_walk_busy[port] &&
                               buffered == 8'd0 && !arriving;

            wire [7:0] buffered_in = buffered + {7'd0, arriving};
            wire [7:0] unblocked_in = unblocked + {7'd0, arriving && !new_blocked};
            wire [7:0] buffered_next = at_gate ? buffered_in - 8'd1 : buffered_in;

            // TLPs of the port still ahead of those buffered after the last host abort
            always @(posedge clk) begin
                if (!rst_n) begin
                    fenced <= 8'd0;
                end else if (trk_abort_fence[port]) begin
                    fenced <= buffered_next;
                end else if (at_gate && fenced != 8'd0) begin
                    fenced <= fenced - 8'd1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    passed                    <= 10'd0;
                    mark                      <= 10'd0;
                    reason                    <= 2'd0;
                    buffered                  <= 8'd0;
                    unblocked                 <= 8'd0;
                    below[port]               <= 1'b1;
                    pwb_contained[port]       <= 1'b0;
                    pwb_contain_start[port]   <= 1'b0;
                    pwb_release_pending[port] <= 1'b0;
                end else begin
                    pwb_contain_start[port] <= 1'b0;

                    if (at_gate) begin
                        passed <= passed + 10'd1;
                    end

                    buffered <= buffered_next;
                    unblocked <= (at_gate && !head_blocked) ? unblocked_in - 8'd1 : unblocked_in;

                    if (pwb_contained[port]) begin
                        if (release_now) begin
                            pwb_contained[port]       <= 1'b0;
                            pwb_release_pending[port] <= 1'b0;
                            mark                      <= 10'd0;
                            reason                    <= 2'd0;
                            below[port]               <= 1'b1;
                        end else begin
                            if (reg_release[port]) begin
                                pwb_release_pending[port] <= 1'b1;
                            end
                            if (moves_down) begin
                                mark        <= passed;
                                below[port] <= 1'b0;
                            end else begin
                                below[port] <= lies_below(at_gate ? to_mark_after : to_mark);
                            end
                        end
                    end else if (hit_by_trigger) begin
                        pwb_contained[port]     <= 1'b1;
                        pwb_contain_start[port] <= 1'b1;
                        mark                    <= passed;
                        reason                  <= head_trigger - 2'd1;
                        below[port]             <= 1'b0;
                    end else if (reg_sw_trigger[port]) begin
                        pwb_contained[port]     <= 1'b1;
                        pwb_contain_start[port] <= 1'b1;
                        mark                    <= chk_seq_next[10 * port +: 10];
                        reason                  <= 2'd3;
                        below[port]             <= lies_below(at_gate ? to_next_after : to_next);
                    end
                end
            end

            assign pwb_mark[10 * port +: 10] = mark;
            assign pwb_reason[2 * port +: 2] = reason;
            assign pwb_hwalk_ok[port] = pwb_contained[port] && unblocked == 8'd0;
            assign pwb_drained[port] = fenced == 8'd0;
        end
    endgenerate

endmodule
