// Waterbuck-DPC top: reset synchronizers, the five units and the containment outputs
module waterbuck_dpc #(
    parameter TRACKER_ENTRIES = 512
) (
    // Clocks, resets and scan
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    // Device TLPs in
    input  wire         w_in_valid,
    output wire         w_in_ready,
    input  wire         w_in_sop,
    input  wire         w_in_eop,
    input  wire [1:0]   w_in_port,
    input  wire [127:0] w_in_hdr,
    input  wire [511:0] w_in_data,
    input  wire [31:0]  w_in_prefix,
    input  wire [31:0]  w_in_ecrc,
    output wire         w_in_np_credit,

    // TLPs to the devices
    output wire         w_out_valid,
    input  wire         w_out_ready,
    output wire         w_out_sop,
    output wire         w_out_eop,
    output wire [1:0]   w_out_port,
    output wire [127:0] w_out_hdr,
    output wire [511:0] w_out_data,

    output wire [3:0]   w_contain,

    // Device TLPs to the fabric
    output wire         e_req_valid,
    input  wire         e_req_ready,
    output wire         e_req_sop,
    output wire         e_req_eop,
    output wire [1:0]   e_req_port,
    output wire [127:0] e_req_hdr,
    output wire [511:0] e_req_data,
    output wire [31:0]  e_req_prefix,

    // Fabric completions and host posted writes
    input  wire         e_cpl_valid,
    output wire         e_cpl_ready,
    input  wire         e_cpl_sop,
    input  wire         e_cpl_eop,
    input  wire [1:0]   e_cpl_port,
    input  wire [127:0] e_cpl_hdr,
    input  wire [511:0] e_cpl_data,
    input  wire         e_cpl_flushed,

    // Host requests
    input  wire         e_hreq_valid,
    output wire         e_hreq_ready,
    input  wire [1:0]   e_hreq_port,
    input  wire [127:0] e_hreq_hdr,
    input  wire [31:0]  e_hreq_data,

    // Completer aborts to the host
    output wire         e_scpl_valid,
    input  wire         e_scpl_ready,
    output wire [1:0]   e_scpl_port,
    output wire [127:0] e_scpl_hdr,

    // APB
    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // RAS
    output wire         ras_err_cor,
    output wire         ras_err_nonfatal,
    output wire         ras_err_fatal,
    output wire         ras_irq,
    output wire [3:0]   ras_contained
);

    // Synchronized resets
    wire core_rst_n;
    wire pclk_rst_n;
    wire pclk_core_rst_n;

    // Ready flops of the input streams
    wire chk_in_ready;
    wire trk_cpl_ready;
    wire trk_hreq_ready;

    // Check pipeline to buffer
    wire         chk_beat_valid;
    wire         chk_beat_sop;
    wire         chk_beat_eop;
    wire [1:0]   chk_beat_port;
    wire [127:0] chk_beat_hdr;
    wire [511:0] chk_beat_data;
    wire [31:0]  chk_beat_prefix;
    wire [9:0]   chk_beat_seq;
    wire         chk_beat_blocked;
    wire [2:0]   chk_beat_class;
    wire         chk_beat_has_data;
    wire         chk_result_valid;
    wire         chk_result_clean;
    wire         chk_result_triggers;
    wire [1:0]   chk_result_reason;
    wire [39:0]  chk_seq_next;
    wire         chk_in_empty;
    wire         pwb_accept_ok;

    // Error events
    wire         evt_valid;
    wire [1:0]   evt_port;
    wire [6:0]   evt_errors;
    wire         evt_fatal;
    wire         evt_nonfatal;
    wire         evt_cor;
    wire         evt_triggers;
    wire [9:0]   evt_seq;
    wire [127:0] evt_hdr;
    wire [31:0]  evt_prefix;
    wire         evt_log;

    // Buffer and gate to tracker
    wire         pwb_alloc_valid;
    wire [15:0]  pwb_alloc_rid;
    wire [9:0]   pwb_alloc_tag;
    wire [1:0]   pwb_alloc_port;
    wire [2:0]   pwb_alloc_tc;
    wire [2:0]   pwb_alloc_attr;
    wire [6:0]   pwb_alloc_addr;
    wire [9:0]   trk_alloc_tag;
    wire         pwb_np_drop;
    wire         pwb_hlook_valid;
    wire [7:0]   pwb_hlook_tag;
    wire [1:0]   pwb_hlook_port;
    wire         pwb_hlook_last;
    wire         trk_hlook_hit;
    wire [9:0]   trk_hlook_host_tag;
    wire [3:0]   pwb_contained;
    wire [3:0]   pwb_contain_start;
    wire [3:0]   pwb_hwalk_ok;
    wire [3:0]   trk_walk_busy;
    wire [3:0]   trk_abort_fence;
    wire [3:0]   pwb_drained;

    // Registers to the other units
    wire [27:0]  cfg_err_mask;
    wire [11:0]  cfg_err_sev;
    wire [7:0]   cfg_trigger_en;
    wire [2:0]   cfg_mps;
    wire         cfg_ecrc_en;
    wire [15:0]  cfg_host_timeout;
    wire [3:0]   reg_sw_trigger;
    wire [3:0]   reg_release;
    wire [39:0]  pwb_mark;
    wire [7:0]   pwb_reason;
    wire [3:0]   pwb_release_pending;
    wire         trk_unexp_valid;
    wire [1:0]   trk_unexp_port;
    wire         trk_fabric_unexpected;
    wire         trk_fabric_malformed;
    wire [9:0]   trk_read_use;
    wire [6:0]   trk_host_use;

    // Registers to the log
    wire         reg_log_rd_valid;
    wire [1:0]   reg_log_rd_port;
    wire [5:0]   reg_log_rd_record;
    wire [2:0]   reg_log_rd_word;
    wire         log_rd_done;
    wire [31:0]  log_rd_data;
    wire [3:0]   reg_log_clear;
    wire [27:0]  log_count;
    wire [3:0]   log_overflow;

    // Reset synchronizers. Their own resets are tied off, since they are what makes the
    // synchronous resets of every other flop.
    dpc_sync u_core_rst_sync (
        .clk  (clk),
        .rst_n(1'b1),
        .d    (rst_n),
        .q    (core_rst_n)
    );

    dpc_sync u_apb_rst_sync (
        .clk  (pclk),
        .rst_n(1'b1),
        .d    (presetn),
        .q    (pclk_rst_n)
    );

    dpc_sync u_apb_core_rst_sync (
        .clk  (pclk),
        .rst_n(1'b1),
        .d    (rst_n),
        .q    (pclk_core_rst_n)
    );

    // The ready flops of the input streams take their reset one edge after core_rst_n falls, so
    // we gate the pins with core_rst_n. No beat is then taken in the cycle in which the core
    // enters reset.
    assign w_in_ready   = chk_in_ready & core_rst_n;
    assign e_cpl_ready  = trk_cpl_ready & core_rst_n;
    assign e_hreq_ready = trk_hreq_ready & core_rst_n;

    // Scan chains are stitched after synthesis
    assign scan_out = 16'd0;

    // Containment state, one flop per port for both the west and the north pin
    reg [3:0] contained;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            contained <= 4'd0;
        end else begin
            contained <= pwb_contained;
        end
    end

    assign w_contain     = contained;
    assign ras_contained = contained;

    dpc_check u_check (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .w_in_valid         (w_in_valid),
        .w_in_ready         (chk_in_ready),
        .w_in_sop           (w_in_sop),
        .w_in_eop           (w_in_eop),
        .w_in_port          (w_in_port),
        .w_in_hdr           (w_in_hdr),
        .w_in_data          (w_in_data),
        .w_in_prefix        (w_in_prefix),
        .w_in_ecrc          (w_in_ecrc),
        .chk_beat_valid     (chk_beat_valid),
        .chk_beat_sop       (chk_beat_sop),
        .chk_beat_eop       (chk_beat_eop),
        .chk_beat_port      (chk_beat_port),
        .chk_beat_hdr       (chk_beat_hdr),
        .chk_beat_data      (chk_beat_data),
        .chk_beat_prefix    (chk_beat_prefix),
        .chk_beat_seq       (chk_beat_seq),
        .chk_beat_blocked   (chk_beat_blocked),
        .chk_beat_class     (chk_beat_class),
        .chk_beat_has_data  (chk_beat_has_data),
        .chk_result_valid   (chk_result_valid),
        .chk_result_clean   (chk_result_clean),
        .chk_result_triggers(chk_result_triggers),
        .chk_result_reason  (chk_result_reason),
        .chk_seq_next       (chk_seq_next),
        .chk_in_empty       (chk_in_empty),
        .pwb_accept_ok      (pwb_accept_ok),
        .pwb_contained      (pwb_contained),
        .evt_valid          (evt_valid),
        .evt_port           (evt_port),
        .evt_errors         (evt_errors),
        .evt_fatal          (evt_fatal),
        .evt_nonfatal       (evt_nonfatal),
        .evt_cor            (evt_cor),
        .evt_triggers       (evt_triggers),
        .evt_seq            (evt_seq),
        .evt_hdr            (evt_hdr),
        .evt_prefix         (evt_prefix),
        .evt_log            (evt_log),
        .cfg_err_mask       (cfg_err_mask),
        .cfg_err_sev        (cfg_err_sev),
        .cfg_trigger_en     (cfg_trigger_en),
        .cfg_mps            (cfg_mps),
        .cfg_ecrc_en        (cfg_ecrc_en)
    );

    dpc_pwb u_pwb (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .chk_beat_valid     (chk_beat_valid),
        .chk_beat_sop       (chk_beat_sop),
        .chk_beat_eop       (chk_beat_eop),
        .chk_beat_port      (chk_beat_port),
        .chk_beat_hdr       (chk_beat_hdr),
        .chk_beat_data      (chk_beat_data),
        .chk_beat_prefix    (chk_beat_prefix),
        .chk_beat_seq       (chk_beat_seq),
        .chk_beat_blocked   (chk_beat_blocked),
        .chk_beat_class     (chk_beat_class),
        .chk_beat_has_data  (chk_beat_has_data),
        .chk_result_valid   (chk_result_valid),
        .chk_result_clean   (chk_result_clean),
        .chk_result_triggers(chk_result_triggers),
        .chk_result_reason  (chk_result_reason),
        .chk_seq_next       (chk_seq_next),
        .pwb_accept_ok      (pwb_accept_ok),
        .pwb_contained      (pwb_contained),
        .pwb_contain_start  (pwb_contain_start),
        .pwb_hwalk_ok       (pwb_hwalk_ok),
        .trk_abort_fence    (trk_abort_fence),
        .pwb_drained        (pwb_drained),
        .pwb_mark           (pwb_mark),
        .pwb_reason         (pwb_reason),
        .pwb_release_pending(pwb_release_pending),
        .reg_sw_trigger     (reg_sw_trigger),
        .reg_release        (reg_release),
        .trk_walk_busy      (trk_walk_busy),
        .pwb_alloc_valid    (pwb_alloc_valid),
        .pwb_alloc_rid      (pwb_alloc_rid),
        .pwb_alloc_tag      (pwb_alloc_tag),
        .pwb_alloc_port     (pwb_alloc_port),
        .pwb_alloc_tc       (pwb_alloc_tc),
        .pwb_alloc_attr     (pwb_alloc_attr),
        .pwb_alloc_addr     (pwb_alloc_addr),
        .trk_alloc_tag      (trk_alloc_tag),
        .pwb_np_drop        (pwb_np_drop),
        .pwb_hlook_valid    (pwb_hlook_valid),
        .pwb_hlook_tag      (pwb_hlook_tag),
        .pwb_hlook_port     (pwb_hlook_port),
        .pwb_hlook_last     (pwb_hlook_last),
        .trk_hlook_hit      (trk_hlook_hit),
        .trk_hlook_host_tag (trk_hlook_host_tag),
        .e_req_valid        (e_req_valid),
        .e_req_ready        (e_req_ready),
        .e_req_sop          (e_req_sop),
        .e_req_eop          (e_req_eop),
        .e_req_port         (e_req_port),
        .e_req_hdr          (e_req_hdr),
        .e_req_data         (e_req_data),
        .e_req_prefix       (e_req_prefix)
    );

    dpc_tracker #(
        .TRACKER_ENTRIES(TRACKER_ENTRIES)
    ) u_tracker (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .pwb_alloc_valid      (pwb_alloc_valid),
        .pwb_alloc_rid        (pwb_alloc_rid),
        .pwb_alloc_tag        (pwb_alloc_tag),
        .pwb_alloc_port       (pwb_alloc_port),
        .pwb_alloc_tc         (pwb_alloc_tc),
        .pwb_alloc_attr       (pwb_alloc_attr),
        .pwb_alloc_addr       (pwb_alloc_addr),
        .trk_alloc_tag        (trk_alloc_tag),
        .pwb_np_drop          (pwb_np_drop),
        .pwb_hlook_valid      (pwb_hlook_valid),
        .pwb_hlook_tag        (pwb_hlook_tag),
        .pwb_hlook_port       (pwb_hlook_port),
        .pwb_hlook_last       (pwb_hlook_last),
        .trk_hlook_hit        (trk_hlook_hit),
        .trk_hlook_host_tag   (trk_hlook_host_tag),
        .pwb_contained        (pwb_contained),
        .pwb_contain_start    (pwb_contain_start),
        .pwb_hwalk_ok         (pwb_hwalk_ok),
        .trk_walk_busy        (trk_walk_busy),
        .trk_abort_fence      (trk_abort_fence),
        .pwb_drained          (pwb_drained),
        .trk_unexp_valid      (trk_unexp_valid),
        .trk_unexp_port       (trk_unexp_port),
        .trk_fabric_unexpected(trk_fabric_unexpected),
        .trk_fabric_malformed (trk_fabric_malformed),
        .trk_read_use         (trk_read_use),
        .trk_host_use         (trk_host_use),
        .cfg_host_timeout     (cfg_host_timeout),
        .pwb_accept_ok        (pwb_accept_ok),
        .chk_in_empty         (chk_in_empty),
        .e_cpl_valid          (e_cpl_valid),
        .e_cpl_ready          (trk_cpl_ready),
        .e_cpl_sop            (e_cpl_sop),
        .e_cpl_eop            (e_cpl_eop),
        .e_cpl_port           (e_cpl_port),
        .e_cpl_hdr            (e_cpl_hdr),
        .e_cpl_data           (e_cpl_data),
        .e_cpl_flushed        (e_cpl_flushed),
        .e_hreq_valid         (e_hreq_valid),
        .e_hreq_ready         (trk_hreq_ready),
        .e_hreq_port          (e_hreq_port),
        .e_hreq_hdr           (e_hreq_hdr),
        .e_hreq_data          (e_hreq_data),
        .e_scpl_valid         (e_scpl_valid),
        .e_scpl_ready         (e_scpl_ready),
        .e_scpl_port          (e_scpl_port),
        .e_scpl_hdr           (e_scpl_hdr),
        .w_out_valid          (w_out_valid),
        .w_out_ready          (w_out_ready),
        .w_out_sop            (w_out_sop),
        .w_out_eop            (w_out_eop),
        .w_out_port           (w_out_port),
        .w_out_hdr            (w_out_hdr),
        .w_out_data           (w_out_data),
        .w_in_np_credit       (w_in_np_credit)
    );

    dpc_regs u_regs (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .pclk                 (pclk),
        .pclk_rst_n           (pclk_rst_n),
        .pclk_core_rst_n      (pclk_core_rst_n),
        .scan_en              (scan_en),
        .apb_paddr            (apb_paddr),
        .apb_psel             (apb_psel),
        .apb_penable          (apb_penable),
        .apb_pwrite           (apb_pwrite),
        .apb_pwdata           (apb_pwdata),
        .apb_pstrb            (apb_pstrb),
        .apb_prdata           (apb_prdata),
        .apb_pready           (apb_pready),
        .apb_pslverr          (apb_pslverr),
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

    dpc_hdr_log u_log (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .evt_valid        (evt_valid),
        .evt_port         (evt_port),
        .evt_errors       (evt_errors),
        .evt_triggers     (evt_triggers),
        .evt_seq          (evt_seq),
        .evt_hdr          (evt_hdr),
        .evt_prefix       (evt_prefix),
        .evt_log          (evt_log),
        .reg_log_rd_valid (reg_log_rd_valid),
        .reg_log_rd_port  (reg_log_rd_port),
        .reg_log_rd_record(reg_log_rd_record),
        .reg_log_rd_word  (reg_log_rd_word),
        .log_rd_done      (log_rd_done),
        .log_rd_data      (log_rd_data),
        .reg_log_clear    (reg_log_clear),
        .log_count        (log_count),
        .log_overflow     (log_overflow)
    );

endmodule
