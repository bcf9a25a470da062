module tma_environment (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  scan_in,
  input  logic         dsp_valid,
  input  logic [1:0]   dsp_op,
  input  logic [47:0]  dsp_base,
  input  logic [47:0]  dsp_stride,
  input  logic [4:0]   dsp_rows,
  input  logic [6:0]   dsp_bytes,
  input  logic [2:0]   dsp_treg,
  input  logic [3:0]   dsp_start,
  input  logic         ptw_req_ready,
  input  logic         ptw_rsp_valid,
  input  logic [39:0]  ptw_rsp_ppn,
  input  logic [3:0]   ptw_rsp_perm,
  input  logic         ptw_rsp_fault,
  input  logic         l1_req_credit,
  input  logic         l1_rsp_valid,
  input  logic [5:0]   l1_rsp_slot,
  input  logic [511:0] l1_rsp_data,
  input  logic         trf_wr_ready,
  input  logic         trf_rd_ready,
  input  logic [511:0] trf_rd_data
);

  logic        ptw_req_valid;
  logic        l1_req_valid;
  logic        l1_req_store;
  logic [5:0]  l1_req_slot;
  logic [63:0] load_outstanding;
  logic        walk_outstanding;
  logic [7:0]  credits_held;
  logic [3:0]  reset_cycles = 4'd0;
  logic        in_reset;
  logic        environment_ok;
  logic [7:0]  merge_collision;
  logic        no_merge_collision;

  tma u_tma (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (),
    .dsp_valid     (dsp_valid),
    .dsp_ready     (),
    .dsp_op        (dsp_op),
    .dsp_base      (dsp_base),
    .dsp_stride    (dsp_stride),
    .dsp_rows      (dsp_rows),
    .dsp_bytes     (dsp_bytes),
    .dsp_treg      (dsp_treg),
    .dsp_start     (dsp_start),
    .cpl_valid     (),
    .cpl_status    (),
    .cpl_cause     (),
    .cpl_row       (),
    .cpl_addr      (),
    .cpl_mask      (),
    .cpl_data      (),
    .ptw_req_valid (ptw_req_valid),
    .ptw_req_ready (ptw_req_ready),
    .ptw_req_vpn   (),
    .ptw_req_asid  (),
    .ptw_req_store (),
    .ptw_rsp_valid (ptw_rsp_valid),
    .ptw_rsp_ppn   (ptw_rsp_ppn),
    .ptw_rsp_perm  (ptw_rsp_perm),
    .ptw_rsp_fault (ptw_rsp_fault),
    .l1_req_valid  (l1_req_valid),
    .l1_req_store  (l1_req_store),
    .l1_req_addr   (),
    .l1_req_mask   (),
    .l1_req_data   (),
    .l1_req_slot   (l1_req_slot),
    .l1_req_credit (l1_req_credit),
    .l1_rsp_valid  (l1_rsp_valid),
    .l1_rsp_slot   (l1_rsp_slot),
    .l1_rsp_data   (l1_rsp_data),
    .trf_wr_valid  (),
    .trf_wr_ready  (trf_wr_ready),
    .trf_wr_treg   (),
    .trf_wr_row    (),
    .trf_wr_data   (),
    .trf_rd_valid  (),
    .trf_rd_ready  (trf_rd_ready),
    .trf_rd_treg   (),
    .trf_rd_row    (),
    .trf_rd_data   (trf_rd_data)
  );

  // minimum reset from power-up
  always_ff @(posedge clk) begin
    if (in_reset) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  assign in_reset = reset_cycles < 4'd8;

  // the cache's and the walker's view of the link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_outstanding <= '0;
      walk_outstanding <= 1'b0;
      credits_held <= 8'd0;
    end else begin
      if (l1_rsp_valid) begin
        load_outstanding[l1_rsp_slot] <= 1'b0;
      end
      if (l1_req_valid && !l1_req_store) begin
        load_outstanding[l1_req_slot] <= 1'b1;
      end
      if (ptw_rsp_valid) begin
        walk_outstanding <= 1'b0;
      end
      if (ptw_req_valid && ptw_req_ready) begin
        walk_outstanding <= 1'b1;
      end
      credits_held <= credits_held + 8'(l1_req_credit) - 8'(l1_req_valid);
    end
  end

  assign environment_ok = (in_reset ? !rst_n : rst_n)
                          && (!dsp_valid || dsp_op[1] || (dsp_rows >= 5'd1 && dsp_rows <= 5'd16 && dsp_bytes >= 7'd1 && dsp_bytes <= 7'd64))
                          && (!ptw_rsp_valid || walk_outstanding)
                          && (!l1_rsp_valid || load_outstanding[l1_rsp_slot])
                          && (!l1_req_credit || credits_held < 8'd127);

  // same entry read and written at one macro
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign merge_collision[lane] = u_tma.u_drain.u_merge_buffer.g_lane[lane].u_sram.read_enable
                                   && u_tma.u_drain.u_merge_buffer.g_lane[lane].u_sram.write_enable
                                   && u_tma.u_drain.u_merge_buffer.g_lane[lane].u_sram.read_address
                                      == u_tma.u_drain.u_merge_buffer.g_lane[lane].u_sram.write_address;
  end

  assign no_merge_collision = in_reset || merge_collision == 8'd0;

endmodule
