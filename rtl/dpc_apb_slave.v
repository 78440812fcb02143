// APB side of the register crossing, in pclk.
// An access is held in flops and raised as a request to the core side, which answers with an
// acknowledge, read data and an error bit. The request drops with pready, and the next access
// waits until the acknowledge has fallen (four-phase). While the core is in reset every access
// completes with pslverr, so the bus never hangs on a core that cannot answer.
module dpc_apb_slave (
    input  wire        pclk,
    input  wire        pclk_rst_n,
    input  wire        pclk_core_rst_n,
    input  wire        scan_en,

    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    // pwdata[30:16] and pstrb[2] carry no register field and are not held.
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    output reg         req,
    output reg  [11:0] req_addr,
    output reg         req_write,
    // Only the write-data and strobe bits that the register core reads are held:
    // req_wdata = {pwdata[31], pwdata[15:0]} and req_strb = {pstrb[3], pstrb[1:0]}.
    output reg  [16:0] req_wdata,
    output reg  [2:0]  req_strb,
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    input  wire        ack_error
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] WAIT    = 2'd1;
    localparam [1:0] RESPOND = 2'd2;
    localparam [1:0] DRAIN   = 2'd3;

    reg  [1:0] state;
    reg        bus_select;
    reg        bus_enable;
    wire       hold_clk;
    wire       respond_clk;

    // Boundary control flops
    always @(posedge pclk) begin
        if (!pclk_rst_n) begin
            bus_select <= 1'b0;
            bus_enable <= 1'b0;
        end else begin
            bus_select <= apb_psel;
            bus_enable <= apb_penable;
        end
    end

    // Held request. The master keeps address and data stable until pready, so we capture them
    // in every idle cycle. No register has a field in pwdata[30:16], so those bits and pstrb[2]
    // are not held. An APB reset leaves them alone while the request is still raised,
    // because the core side may be sampling them in that cycle.
    wire hold_load = (state == IDLE) | (!pclk_rst_n & !req);

    dpc_clock_gate u_hold_gate (
        .clk        (pclk),
        .enable     (hold_load),
        .test_enable(scan_en),
        .gated_clk  (hold_clk)
    );

    always @(posedge hold_clk) begin
        if (!pclk_rst_n) begin
            req_addr  <= 12'd0;
            req_write <= 1'b0;
            req_wdata <= 17'd0;
            req_strb  <= 3'd0;
        end else begin
            req_addr  <= apb_paddr;
            req_write <= apb_pwrite;
            req_wdata <= {apb_pwdata[31], apb_pwdata[15:0]};
            req_strb  <= {apb_pstrb[3], apb_pstrb[1:0]};
        end
    end

    // Handshake
    // The core leaves reset several pclk cycles before pclk_core_rst_n rises. A request raised
    // in that window would be taken by the core while we answered it with pslverr, so an access
    // that begins with pclk_core_rst_n low raises no request and is answered at once.
    wire refused = (state == WAIT) & !req;
    wire answer  = (state == WAIT) & (ack | !pclk_core_rst_n | !req);

    // The reset state is DRAIN, so that after an APB reset alone we wait for an acknowledge
    // left over from a cut access to fall before raising a new request.
    always @(posedge pclk) begin
        if (!pclk_rst_n) begin
            state       <= DRAIN;
            req         <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (bus_select & bus_enable) begin
                        state <= WAIT;
                        req   <= pclk_core_rst_n;
                    end
                end
                WAIT: begin
                    if (answer) begin
                        state       <= RESPOND;
                        req         <= 1'b0;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= ack_error | !pclk_core_rst_n | refused;
                    end
                end
                RESPOND: begin
                    state       <= DRAIN;
                    apb_pready  <= 1'b0;
                    apb_pslverr <= 1'b0;
                end
                default: begin
                    if (!ack) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Read data
    dpc_clock_gate u_respond_gate (
        .clk        (pclk),
        .enable     (answer | !pclk_rst_n),
        .test_enable(scan_en),
        .gated_clk  (respond_clk)
    );

    always @(posedge respond_clk) begin
        if (!pclk_rst_n | !pclk_core_rst_n | refused) begin
            apb_prdata <= 32'd0;
        end else begin
            apb_prdata <= ack_rdata;
        end
    end

endmodule
