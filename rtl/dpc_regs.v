// APB4 registers: the pclk slave, the request and acknowledge synchronizers and the clk register file
module dpc_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pclk,
    input  wire        pclk_rst_n,
    input  wire        pclk_core_rst_n,
    input  wire        scan_en,

    // APB
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    // Configuration
    output wire [27:0] cfg_err_mask,
    output wire [11:0] cfg_err_sev,
    output wire [7:0]  cfg_trigger_en,
    output wire [2:0]  cfg_mps,
    output wire        cfg_ecrc_en,
    output wire [15:0] cfg_host_timeout,
    output wire [3:0]  reg_sw_trigger,
    output wire [3:0]  reg_release,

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
    output wire [1:0]  reg_log_rd_port,
    output wire [5:0]  reg_log_rd_record,
    output wire [2:0]  reg_log_rd_word,
    input  wire        log_rd_done,
    input  wire [31:0] log_rd_data,
    output wire [3:0]  reg_log_clear,
    input  wire [27:0] log_count,
    input  wire [3:0]  log_overflow,

    // RAS
    output wire        ras_err_cor,
    output wire        ras_err_nonfatal,
    output wire        ras_err_fatal,
    output wire        ras_irq
);

    wire        req;
    wire [11:0] req_addr;
    wire        req_write;
    wire [16:0] req_wdata;
    wire [2:0]  req_strb;
    wire        req_sync;
    wire        ack;
    wire [31:0] ack_rdata;
    wire        ack_error;
    wire        ack_sync;
    wire        slave_pready;
    wire        slave_pslverr;

    dpc_apb_slave u_slave (
        .pclk           (pclk),
        .pclk_rst_n     (pclk_rst_n),
        .pclk_core_rst_n(pclk_core_rst_n),
        .scan_en        (scan_en),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_pstrb      (apb_pstrb),
        .apb_prdata     (apb_prdata),
        .apb_pready     (slave_pready),
        .apb_pslverr    (slave_pslverr),
        .req            (req),
        .req_addr       (req_addr),
        .req_write      (req_write),
        .req_wdata      (req_wdata),
        .req_strb       (req_strb),
        .ack            (ack_sync),
        .ack_rdata      (ack_rdata),
        .ack_error      (ack_error)
    );

    // The slave's reset reaches its output flops one pclk edge after the synchronizer output
    // falls, so we also gate the two response pins with that output. They are then low from the
    // second pclk edge after presetn falls, whatever state the slave starts in.
    assign apb_pready  = slave_pready & pclk_rst_n;
    assign apb_pslverr = slave_pslverr & pclk_rst_n;

    // Handshake synchronizers. Neither is reset, so that the first cycle after a reset of
    // either side already sees the true level from the other side.
    dpc_sync u_req_sync (
        .clk  (clk),
        .rst_n(1'b1),
        .d    (req),
        .q    (req_sync)
    );

    dpc_sync u_ack_sync (
        .clk  (pclk),
        .rst_n(1'b1),
        .d    (ack),
        .q    (ack_sync)
    );

    dpc_reg_core u_core (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .req_sync             (req_sync),
        .req_addr             (req_addr),
        .req_write            (req_write),
        .req_wdata            ({req_wdata[16], 15'd0, req_wdata[15:0]}),
        .req_strb             ({req_strb[2], 1'b0, req_strb[1:0]}),
        .ack                  (ack),
        .ack_rdata            (ack_rdata),
        .ack_error            (ack_error),
        .cfg_err_mask         (cfg_err_mask),
        .cfg_err_sev          (cfg_err_sev),
        .cfg_trigger_en       (cfg_trigger_en),
        .cfg_mps              (cfg_mps),
        .cfg_ecrc_en          (cfg_ecrc_en),
        .cfg_host_timeout     (cfg_host_timeout),
        .reg_sw_trigger       (reg_sw_trigger),
        .reg_release          (reg_release),
        .pwb_contained        (pwb_contained),
        .pwb_mark             (pwb_mark),
        .pwb_reason           (pwb_reason),
        .pwb_release_pending  (pwb_release_pending),
        .trk_walk_busy        (trk_walk_busy),
        .chk_seq_next         (chk_seq_next),
        .evt_valid            (evt_valid),
        .evt_port             (evt_port),
        .evt_errors           (evt_errors),
        .evt_fatal            (evt_fatal),
        .evt_nonfatal         (evt_nonfatal),
        .evt_cor              (evt_cor),
        .trk_unexp_valid      (trk_unexp_valid),
        .trk_unexp_port       (trk_unexp_port),
        .trk_fabric_unexpected(trk_fabric_unexpected),
        .trk_fabric_malformed (trk_fabric_malformed),
        .trk_read_use         (trk_read_use),
        .trk_host_use         (trk_host_use),
        .reg_log_rd_valid     (reg_log_rd_valid),
        .reg_log_rd_port      (reg_log_rd_port),
        .reg_log_rd_record    (reg_log_rd_record),
        .reg_log_rd_word      (reg_log_rd_word),
        .log_rd_done          (log_rd_done),
        .log_rd_data          (log_rd_data),
        .reg_log_clear        (reg_log_clear),
        .log_count            (log_count),
        .log_overflow         (log_overflow),
        .ras_err_cor          (ras_err_cor),
        .ras_err_nonfatal     (ras_err_nonfatal),
        .ras_err_fatal        (ras_err_fatal),
        .ras_irq              (ras_irq)
    );

endmodule
