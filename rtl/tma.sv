module tma #(
  parameter int SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         dsp_valid,
  output logic         dsp_ready,
  input  logic [1:0]   dsp_op,
  input  logic [47:0]  dsp_base,
  input  logic [47:0]  dsp_stride,
  input  logic [4:0]   dsp_rows,
  input  logic [6:0]   dsp_bytes,
  input  logic [2:0]   dsp_treg,
  input  logic [3:0]   dsp_start,

  output logic         cpl_valid,
  output logic [1:0]   cpl_status,
  output logic [1:0]   cpl_cause,
  output logic [3:0]   cpl_row,
  output logic [47:0]  cpl_addr,
  output logic [15:0]  cpl_mask,
  output logic [47:0]  cpl_data,

  output logic         ptw_req_valid,
  input  logic         ptw_req_ready,
  output logic [35:0]  ptw_req_vpn,
  output logic [15:0]  ptw_req_asid,
  output logic         ptw_req_store,
  input  logic         ptw_rsp_valid,
  input  logic [39:0]  ptw_rsp_ppn,
  input  logic [3:0]   ptw_rsp_perm,
  input  logic         ptw_rsp_fault,

  output logic         l1_req_valid,
  output logic         l1_req_store,
  output logic [45:0]  l1_req_addr,
  output logic [63:0]  l1_req_mask,
  output logic [511:0] l1_req_data,
  output logic [5:0]   l1_req_slot,
  input  logic         l1_req_credit,
  input  logic         l1_rsp_valid,
  input  logic [5:0]   l1_rsp_slot,
  input  logic [511:0] l1_rsp_data,

  output logic         trf_wr_valid,
  input  logic         trf_wr_ready,
  output logic [2:0]   trf_wr_treg,
  output logic [3:0]   trf_wr_row,
  output logic [511:0] trf_wr_data,
  output logic         trf_rd_valid,
  input  logic         trf_rd_ready,
  output logic [2:0]   trf_rd_treg,
  output logic [3:0]   trf_rd_row,
  input  logic [511:0] trf_rd_data
);

  // credits take the same two stages as the reset, so none is counted while the counter is held
  logic rst_q1;
  logic rst;
  logic credit_q1;
  logic credit_pulse;

  always_ff @(posedge clk) begin
    rst_q1 <= !rst_n;
    rst <= rst_q1;
    credit_q1 <= l1_req_credit;
    credit_pulse <= credit_q1;
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // command front end to row generator
  logic        pkt_valid;
  logic        pkt_ready;
  logic [2:0]  pkt_ctx;
  logic [1:0]  pkt_op;
  logic [47:0] pkt_base;
  logic [47:0] pkt_stride;
  logic [4:0]  pkt_rows;
  logic [6:0]  pkt_bytes;
  logic [3:0]  pkt_start;
  logic [7:0]  context_stale;
  logic [2:0]  oldest_ctx;
  logic        skip_valid;
  logic [2:0]  skip_ctx;
  logic        config_valid;
  logic [2:0]  config_ctx;
  logic        config_write;
  logic [11:0] config_address;
  logic [15:0] config_data;
  logic        flush_clear;

  // configuration and faults
  logic [15:0] asid;
  logic        tlb_invalidate;
  logic        tla_busy;
  logic        kill;
  logic        flush;
  logic        record_valid;
  logic [2:0]  record_ctx;
  logic [3:0]  record_row;
  logic [47:0] record_addr;
  logic [1:0]  record_cause;
  logic        record_done;

  // row stream
  logic        row_valid;
  logic        row_ready;
  logic [2:0]  row_ctx;
  logic [3:0]  row_index;
  logic        row_store;
  logic [47:0] row_va;
  logic [6:0]  row_bytes;
  logic        row_last;

  // translated rows
  logic        xl_valid;
  logic        xl_ready;
  logic [2:0]  xl_ctx;
  logic [3:0]  xl_index;
  logic        xl_store;
  logic [47:0] xl_va;
  logic [6:0]  xl_bytes;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        xl_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        xl_split;
  logic [45:0] xl_line0;
  logic [45:0] xl_line1;
  logic        xl_fault;
  logic        xl_fault_piece;
  logic [1:0]  xl_fault_cause;
  logic        tile_read_empty;

  // scoreboard
  logic [2:0]   read_check_ctx;
  logic [3:0]   read_check_row;
  logic         store_read_ok;
  logic [2:0]   read_check_treg;
  logic [127:0] load_write_ok;

  // faulted rows
  logic        fault_valid;
  logic [2:0]  fault_ctx;
  logic [3:0]  fault_index;
  logic [47:0] fault_va;
  logic        fault_piece;
  logic [1:0]  fault_cause;

  // allocation
  logic         al_valid;
  logic         al_ready;
  logic [2:0]   al_ctx;
  logic [3:0]   al_index;
  logic         al_store;
  logic [2:0]   al_treg;
  logic [5:0]   al_offset;
  logic [6:0]   al_bytes;
  logic         al_split;
  logic [45:0]  al_line0;
  logic [45:0]  al_line1;
  logic [511:0] al_data;
  logic [63:0]  al_mask0;
  logic [63:0]  al_mask1;

  // finish events
  logic       load_done_valid;
  logic [2:0] load_done_ctx;
  logic [3:0] load_done_index;
  logic       store_done_valid;
  logic [2:0] store_done_ctx;
  logic [3:0] store_done_index;
  logic       line_issued;

  // slot queue to drain
  logic         piece_valid;
  logic         piece_first;
  logic         piece_last;
  logic [2:0]   piece_ctx;
  logic [3:0]   piece_index;
  logic [2:0]   piece_treg;
  logic [5:0]   piece_offset;
  logic [6:0]   piece_bytes;
  logic         piece_split;
  logic [5:0]   piece_slot;
  logic [5:0]   piece_merge;
  logic         piece_arrived;
  logic         response_valid;
  logic [5:0]   response_slot;
  logic         merge_write_valid;
  logic [5:0]   merge_write_entry;
  logic [511:0] merge_write_data;
  logic         row_room;
  logic [5:0]   landing0_entry;
  logic [5:0]   landing1_entry;
  logic         release0_valid;
  logic [5:0]   release0_entry;
  logic         release1_valid;
  logic [5:0]   release1_entry;

  tma_cmd u_cmd (
    .clk              (clk),
    .rst              (rst),
    .rst_early        (rst_q1),
    .test_enable      (scan_en),
    .slot_count       (8'(SLOTS)),
    .dsp_valid        (dsp_valid),
    .dsp_ready        (dsp_ready),
    .dsp_op           (dsp_op),
    .dsp_base         (dsp_base),
    .dsp_stride       (dsp_stride),
    .dsp_rows         (dsp_rows),
    .dsp_bytes        (dsp_bytes),
    .dsp_treg         (dsp_treg),
    .dsp_start        (dsp_start),
    .cpl_valid        (cpl_valid),
    .cpl_status       (cpl_status),
    .cpl_cause        (cpl_cause),
    .cpl_row          (cpl_row),
    .cpl_addr         (cpl_addr),
    .cpl_mask         (cpl_mask),
    .cpl_data         (cpl_data),
    .pkt_valid        (pkt_valid),
    .pkt_ready        (pkt_ready),
    .pkt_ctx          (pkt_ctx),
    .pkt_op           (pkt_op),
    .pkt_base         (pkt_base),
    .pkt_stride       (pkt_stride),
    .pkt_rows         (pkt_rows),
    .pkt_bytes        (pkt_bytes),
    .pkt_start        (pkt_start),
    .context_stale    (context_stale),
    .oldest_ctx       (oldest_ctx),
    .skip_valid       (skip_valid),
    .skip_ctx         (skip_ctx),
    .config_valid     (config_valid),
    .config_ctx       (config_ctx),
    .config_write     (config_write),
    .config_address   (config_address),
    .config_data      (config_data),
    .asid             (asid),
    .tlb_invalidate   (tlb_invalidate),
    .flush            (flush),
    .tla_busy         (tla_busy),
    .kill             (kill),
    .record_valid     (record_valid),
    .record_ctx       (record_ctx),
    .record_row       (record_row),
    .record_addr      (record_addr),
    .record_cause     (record_cause),
    .record_done      (record_done),
    .load_done_valid  (load_done_valid),
    .load_done_ctx    (load_done_ctx),
    .load_done_index  (load_done_index),
    .store_done_valid (store_done_valid),
    .store_done_ctx   (store_done_ctx),
    .store_done_index (store_done_index),
    .line_issued      (line_issued),
    .read_check_ctx   (read_check_ctx),
    .read_check_row   (read_check_row),
    .store_read_ok    (store_read_ok),
    .read_check_treg  (read_check_treg),
    .load_write_ok    (load_write_ok)
  );

  tma_rag u_rag (
    .clk             (clk),
    .rst             (rst),
    .pkt_valid       (pkt_valid),
    .pkt_ready       (pkt_ready),
    .pkt_ctx         (pkt_ctx),
    .pkt_op          (pkt_op),
    .pkt_base        (pkt_base),
    .pkt_stride      (pkt_stride),
    .pkt_rows        (pkt_rows),
    .pkt_bytes       (pkt_bytes),
    .pkt_start       (pkt_start),
    .context_stale   (context_stale),
    .oldest_ctx      (oldest_ctx),
    .flush           (flush),
    .kill            (kill),
    .tla_busy        (tla_busy),
    .xl_valid        (xl_valid),
    .tile_read_empty (tile_read_empty),
    .skip_valid      (skip_valid),
    .skip_ctx        (skip_ctx),
    .config_valid    (config_valid),
    .config_ctx      (config_ctx),
    .config_write    (config_write),
    .config_address  (config_address),
    .config_data     (config_data),
    .flush_clear     (flush_clear),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_ctx         (row_ctx),
    .row_index       (row_index),
    .row_store       (row_store),
    .row_va          (row_va),
    .row_bytes       (row_bytes),
    .row_last        (row_last)
  );

  tma_tla u_tla (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst_q1),
    .test_enable    (scan_en),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_ctx        (row_ctx),
    .row_index      (row_index),
    .row_store      (row_store),
    .row_va         (row_va),
    .row_bytes      (row_bytes),
    .row_last       (row_last),
    .xl_valid       (xl_valid),
    .xl_ready       (xl_ready),
    .xl_ctx         (xl_ctx),
    .xl_index       (xl_index),
    .xl_store       (xl_store),
    .xl_va          (xl_va),
    .xl_bytes       (xl_bytes),
    .xl_last        (xl_last),
    .xl_split       (xl_split),
    .xl_line0       (xl_line0),
    .xl_line1       (xl_line1),
    .xl_fault       (xl_fault),
    .xl_fault_piece (xl_fault_piece),
    .xl_fault_cause (xl_fault_cause),
    .asid           (asid),
    .invalidate     (tlb_invalidate),
    .kill           (kill),
    .busy           (tla_busy),
    .ptw_req_valid  (ptw_req_valid),
    .ptw_req_ready  (ptw_req_ready),
    .ptw_req_vpn    (ptw_req_vpn),
    .ptw_req_asid   (ptw_req_asid),
    .ptw_req_store  (ptw_req_store),
    .ptw_rsp_valid  (ptw_rsp_valid),
    .ptw_rsp_ppn    (ptw_rsp_ppn),
    .ptw_rsp_perm   (ptw_rsp_perm),
    .ptw_rsp_fault  (ptw_rsp_fault)
  );

  tma_tile_read u_tile_read (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_q1),
    .test_enable     (scan_en),
    .kill            (kill),
    .xl_valid        (xl_valid),
    .xl_ready        (xl_ready),
    .xl_ctx          (xl_ctx),
    .xl_index        (xl_index),
    .xl_store        (xl_store),
    .xl_va           (xl_va),
    .xl_bytes        (xl_bytes),
    .xl_split        (xl_split),
    .xl_line0        (xl_line0),
    .xl_line1        (xl_line1),
    .xl_fault        (xl_fault),
    .xl_fault_piece  (xl_fault_piece),
    .xl_fault_cause  (xl_fault_cause),
    .read_check_ctx  (read_check_ctx),
    .read_check_row  (read_check_row),
    .store_read_ok   (store_read_ok),
    .read_check_treg (read_check_treg),
    .trf_rd_valid    (trf_rd_valid),
    .trf_rd_ready    (trf_rd_ready),
    .trf_rd_treg     (trf_rd_treg),
    .trf_rd_row      (trf_rd_row),
    .trf_rd_data     (trf_rd_data),
    .al_valid        (al_valid),
    .al_ready        (al_ready),
    .al_ctx          (al_ctx),
    .al_index        (al_index),
    .al_store        (al_store),
    .al_treg         (al_treg),
    .al_offset       (al_offset),
    .al_bytes        (al_bytes),
    .al_split        (al_split),
    .al_line0        (al_line0),
    .al_line1        (al_line1),
    .al_data         (al_data),
    .al_mask0        (al_mask0),
    .al_mask1        (al_mask1),
    .fault_valid     (fault_valid),
    .fault_ctx       (fault_ctx),
    .fault_index     (fault_index),
    .fault_va        (fault_va),
    .fault_piece     (fault_piece),
    .fault_cause     (fault_cause),
    .empty           (tile_read_empty)
  );

  tma_faults u_faults (
    .clk          (clk),
    .rst          (rst),
    .fault_valid  (fault_valid),
    .fault_ctx    (fault_ctx),
    .fault_index  (fault_index),
    .fault_va     (fault_va),
    .fault_piece  (fault_piece),
    .fault_cause  (fault_cause),
    .flush_clear  (flush_clear),
    .record_done  (record_done),
    .kill         (kill),
    .flush        (flush),
    .record_valid (record_valid),
    .record_ctx   (record_ctx),
    .record_row   (record_row),
    .record_addr  (record_addr),
    .record_cause (record_cause)
  );

  tma_slots #(
    .SLOTS (SLOTS)
  ) u_slots (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_q1),
    .test_enable       (scan_en),
    .credit_pulse      (credit_pulse),
    .al_valid          (al_valid),
    .al_ready          (al_ready),
    .al_ctx            (al_ctx),
    .al_index          (al_index),
    .al_store          (al_store),
    .al_treg           (al_treg),
    .al_offset         (al_offset),
    .al_bytes          (al_bytes),
    .al_split          (al_split),
    .al_line0          (al_line0),
    .al_line1          (al_line1),
    .al_data           (al_data),
    .al_mask0          (al_mask0),
    .al_mask1          (al_mask1),
    .l1_req_valid      (l1_req_valid),
    .l1_req_store      (l1_req_store),
    .l1_req_addr       (l1_req_addr),
    .l1_req_mask       (l1_req_mask),
    .l1_req_data       (l1_req_data),
    .l1_req_slot       (l1_req_slot),
    .l1_rsp_valid      (l1_rsp_valid),
    .l1_rsp_slot       (l1_rsp_slot),
    .l1_rsp_data       (l1_rsp_data),
    .store_done_valid  (store_done_valid),
    .store_done_ctx    (store_done_ctx),
    .store_done_index  (store_done_index),
    .line_issued       (line_issued),
    .piece_valid       (piece_valid),
    .piece_first       (piece_first),
    .piece_last        (piece_last),
    .piece_ctx         (piece_ctx),
    .piece_index       (piece_index),
    .piece_treg        (piece_treg),
    .piece_offset      (piece_offset),
    .piece_bytes       (piece_bytes),
    .piece_split       (piece_split),
    .piece_slot        (piece_slot),
    .piece_merge       (piece_merge),
    .piece_arrived     (piece_arrived),
    .response_valid    (response_valid),
    .response_slot     (response_slot),
    .merge_write_valid (merge_write_valid),
    .merge_write_entry (merge_write_entry),
    .merge_write_data  (merge_write_data),
    .row_room          (row_room),
    .landing0_entry    (landing0_entry),
    .landing1_entry    (landing1_entry),
    .release0_valid    (release0_valid),
    .release0_entry    (release0_entry),
    .release1_valid    (release1_valid),
    .release1_entry    (release1_entry)
  );

  tma_drain u_drain (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_q1),
    .test_enable       (scan_en),
    .piece_valid       (piece_valid),
    .piece_first       (piece_first),
    .piece_last        (piece_last),
    .piece_ctx         (piece_ctx),
    .piece_index       (piece_index),
    .piece_treg        (piece_treg),
    .piece_offset      (piece_offset),
    .piece_bytes       (piece_bytes),
    .piece_split       (piece_split),
    .piece_slot        (piece_slot),
    .piece_merge       (piece_merge),
    .piece_arrived     (piece_arrived),
    .response_valid    (response_valid),
    .response_slot     (response_slot),
    .merge_write_valid (merge_write_valid),
    .merge_write_entry (merge_write_entry),
    .merge_write_data  (merge_write_data),
    .row_room          (row_room),
    .landing0_entry    (landing0_entry),
    .landing1_entry    (landing1_entry),
    .release0_valid    (release0_valid),
    .release0_entry    (release0_entry),
    .release1_valid    (release1_valid),
    .release1_entry    (release1_entry),
    .load_write_ok     (load_write_ok),
    .load_done_valid   (load_done_valid),
    .load_done_ctx     (load_done_ctx),
    .load_done_index   (load_done_index),
    .trf_wr_valid      (trf_wr_valid),
    .trf_wr_ready      (trf_wr_ready),
    .trf_wr_treg       (trf_wr_treg),
    .trf_wr_row        (trf_wr_row),
    .trf_wr_data       (trf_wr_data)
  );

endmodule
