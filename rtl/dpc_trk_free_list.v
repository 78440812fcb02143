// Registered free-entry candidate of one table
module dpc_trk_free_list #(
    parameter ENTRIES    = 128,
    parameter INDEX_BITS = 7,
    parameter ROTATE     = 0
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [ENTRIES-1:0]    in_use,
    input  wire                  take,
    output reg                   cand_valid,
    output reg  [INDEX_BITS-1:0] cand_index,
    output wire [ENTRIES-1:0]    cand_mask
);

    // candidate decoder, upper and lower halves of the index predecoded
    localparam LOW_BITS  = INDEX_BITS / 2;
    localparam HIGH_BITS = INDEX_BITS - LOW_BITS;

    wire [(1<<HIGH_BITS)-1:0] cand_high;
    wire [(1<<LOW_BITS)-1:0]  cand_low;

    genvar entry;
    generate
        for (entry = 0; entry < (1 << HIGH_BITS); entry = entry + 1) begin : g_high
            localparam [HIGH_BITS-1:0] HIGH_INDEX = entry;
            assign cand_high[entry] = cand_valid && cand_index[INDEX_BITS-1:LOW_BITS] == HIGH_INDEX;
        end
        for (entry = 0; entry < (1 << LOW_BITS); entry = entry + 1) begin : g_low
            localparam [LOW_BITS-1:0] LOW_INDEX = entry;
            assign cand_low[entry] = cand_index[LOW_BITS-1:0] == LOW_INDEX;
        end
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_mask
            assign cand_mask[entry] = cand_high[entry >> LOW_BITS] && cand_low[entry % (1 << LOW_BITS)];
        end
    endgenerate

    // The current candidate is masked out of the search, so a take in this cycle never gets
    // the same index again in the next one, although its in-use flop is set only at the end of
    // the take.
    wire [ENTRIES-1:0]    free_entries = ~in_use & ~cand_mask;
    wire                  next_found;
    wire [INDEX_BITS-1:0] next_index;

    generate
        if (ROTATE != 0) begin : g_rotate
            // The search starts above the last candidate and wraps round, so a freed entry is
            // handed out again only after every other free entry. The lower half of the search
            // holds the entries above the candidate, the upper half all of them.
            wire [ENTRIES-1:0]  above;
            wire [INDEX_BITS:0] wide_index;

            assign above[0] = 1'b0;

            for (entry = 1; entry < ENTRIES; entry = entry + 1) begin : g_above
                localparam [INDEX_BITS-1:0] ENTRY_INDEX = entry;
                assign above[entry] = ENTRY_INDEX > cand_index;
            end

            dpc_trk_first_one #(
                .WIDTH     (2 * ENTRIES),
                .INDEX_BITS(INDEX_BITS + 1)
            ) u_first (
                .bits ({free_entries, free_entries & above}),
                .found(next_found),
                .index(wide_index)
            );

            assign next_index = wide_index[INDEX_BITS-1:0];

            wire unused_wrap = wide_index[INDEX_BITS];
        end else begin : g_lowest
            dpc_trk_first_one #(
                .WIDTH     (ENTRIES),
                .INDEX_BITS(INDEX_BITS)
            ) u_first (
                .bits (free_entries),
                .found(next_found),
                .index(next_index)
            );
        end
    endgenerate

    // refresh after a take or while empty
    always @(posedge clk) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
        end else if (take || !cand_valid) begin
            cand_valid <= next_found;
        end
    end

    // A rotating list starts from the top entry, so that its first search wraps to entry 0.
    always @(posedge clk) begin
        if (ROTATE != 0 && !rst_n) begin
            cand_index <= {INDEX_BITS{1'b1}};
        end else if (take || !cand_valid) begin
            cand_index <= next_index;
        end
    end

endmodule
