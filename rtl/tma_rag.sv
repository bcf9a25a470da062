module tma_rag (
  input  logic        clk,
  input  logic        rst,

  input  logic        pkt_valid,
  output logic        pkt_ready,
  input  logic [2:0]  pkt_ctx,
  input  logic [1:0]  pkt_op,
  input  logic [47:0] pkt_base,
  input  logic [47:0] pkt_stride,
  input  logic [4:0]  pkt_rows,
  input  logic [6:0]  pkt_bytes,
  input  logic [3:0]  pkt_start,
  input  logic [7:0]  context_stale,
  input  logic [2:0]  oldest_ctx,

  input  logic        flush,
  input  logic        kill,
  input  logic        tla_busy,
  input  logic        xl_valid,
  input  logic        tile_read_empty,

  output logic        skip_valid,
  output logic [2:0]  skip_ctx,
  output logic        config_valid,
  output logic [2:0]  config_ctx,
  output logic        config_write,
  output logic [11:0] config_address,
  output logic [15:0] config_data,
  output logic        flush_clear,

  output logic        row_valid,
  input  logic        row_ready,
  output logic [2:0]  row_ctx,
  output logic [3:0]  row_index,
  output logic        row_store,
  output logic [47:0] row_va,
  output logic [6:0]  row_bytes,
  output logic        row_last
);

  // take stage
  logic        take_valid;
  logic [2:0]  take_ctx;
  logic [1:0]  take_op;
  logic [47:0] take_base;
  logic [47:0] take_stride;
  logic [4:0]  take_rows;
  logic [6:0]  take_bytes;
  logic [3:0]  take_start;

  // partial products
  logic        product_valid;
  logic [2:0]  product_ctx;
  logic        product_store;
  logic [47:0] product_stride;
  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic [6:0]  product_bytes;
  logic [3:0]  product_start;
  logic [3:0]  product_last;
  logic        product_empty;

  // first row address
  logic        first_valid;
  logic [2:0]  first_ctx;
  logic        first_store;
  logic [23:0] first_low;
  logic        first_low_carry;
  logic [23:0] first_high;
  logic [47:0] first_stride;
  logic [6:0]  first_bytes;
  logic [3:0]  first_start;
  logic [3:0]  first_last;
  logic        first_empty;

  // row generation
  logic [47:0] row_stride;
  logic [23:0] row_next_low;
  logic        row_next_carry;
  logic [3:0]  row_last_index;

  logic        take_config;
  logic        take_fault_clear;
  logic        take_stale;
  logic        take_oldest;
  logic        pipeline_empty;
  logic        idle_before;
  logic        drained;
  logic        drained_before;
  logic        barrier;
  logic        run_config;
  logic        run_skip;
  logic        take_move;
  logic        take_leave;
  logic        product_move;
  logic        first_move;
  logic        row_advance;
  logic        row_reload;

  assign take_config = take_op[1];
  assign take_fault_clear = take_op == 2'd2 && take_base[11:0] == 12'h010;
  assign take_stale = context_stale[take_ctx];
  assign take_oldest = take_ctx == oldest_ctx;
  assign pipeline_empty = !product_valid && !first_valid && !row_valid;
  assign drained = !tla_busy && !xl_valid && tile_read_empty;

  // every earlier row must have passed the allocation point, so that its fault is found first.
  // both conditions must hold for two cycles: a row just taken by the lookahead shows in its busy
  // flag a cycle late, and a translated row waits a cycle in the lookahead before xl_valid rises.
  assign barrier = pipeline_empty && idle_before && drained && drained_before;

  // packet decision
  always_comb begin
    run_config = 1'b0;
    run_skip = 1'b0;
    take_move = 1'b0;
    if (take_valid && !kill) begin
      if (take_fault_clear && !take_stale) begin
        run_config = barrier && take_oldest;
      end else if (flush || take_stale) begin
        run_skip = 1'b1;
      end else if (take_config) begin
        run_config = barrier;
      end else begin
        take_move = !product_valid || product_move;
      end
    end
  end

  assign take_leave = run_config || run_skip || take_move;
  assign pkt_ready = !kill && (!take_valid || take_leave);

  assign skip_valid = run_skip;
  assign skip_ctx = take_ctx;
  assign config_valid = run_config;
  assign config_ctx = take_ctx;
  assign config_write = !take_op[0];
  assign config_address = take_base[11:0];
  assign config_data = take_stride[15:0];
  assign flush_clear = run_config && take_fault_clear;

  // pipeline moves
  assign row_advance = !row_valid || row_ready;
  assign row_reload = row_advance && (!row_valid || row_last);
  assign first_move = first_valid && (first_empty || row_reload);
  assign product_move = product_valid && (!first_valid || first_move);

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      take_valid <= 1'b0;
      product_valid <= 1'b0;
      first_valid <= 1'b0;
      idle_before <= 1'b0;
      drained_before <= 1'b0;
    end else begin
      if (pkt_ready) begin
        take_valid <= pkt_valid;
      end
      if (take_move) begin
        product_valid <= 1'b1;
      end else if (product_move) begin
        product_valid <= 1'b0;
      end
      if (product_move) begin
        first_valid <= 1'b1;
      end else if (first_move) begin
        first_valid <= 1'b0;
      end
      idle_before <= pipeline_empty;
      drained_before <= drained;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_ready) begin
      take_ctx <= pkt_ctx;
      take_op <= pkt_op;
      take_base <= pkt_base;
      take_stride <= pkt_stride;
      take_rows <= pkt_rows;
      take_bytes <= pkt_bytes;
      take_start <= pkt_start;
    end
  end

  // base plus start times stride, kept as sum and carry
  logic [47:0] term [4];
  logic [47:0] sum [3];
  logic [47:0] carry [3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      term[k] = take_start[k] ? take_stride << k : 48'h0;
    end
    sum[0] = take_base ^ term[0] ^ term[1];
    carry[0] = ((take_base & term[0]) | (take_base & term[1]) | (term[0] & term[1])) << 1;
    for (int k = 1; k < 3; k++) begin
      sum[k] = sum[k-1] ^ carry[k-1] ^ term[k+1];
      carry[k] = ((sum[k-1] & carry[k-1]) | (sum[k-1] & term[k+1]) | (carry[k-1] & term[k+1])) << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_move) begin
      product_ctx <= take_ctx;
      product_store <= take_op[0];
      product_stride <= take_stride;
      product_sum <= sum[2];
      product_carry <= carry[2];
      product_bytes <= take_bytes;
      product_start <= take_start;
      product_last <= 4'(take_rows - 5'd1);
      product_empty <= {1'b0, take_start} >= take_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (product_move) begin
      first_ctx <= product_ctx;
      first_store <= product_store;
      {first_low_carry, first_low} <= {1'b0, product_sum[23:0]} + {1'b0, product_carry[23:0]};
      first_high <= product_sum[47:24] + product_carry[47:24];
      first_stride <= product_stride;
      first_bytes <= product_bytes;
      first_start <= product_start;
      first_last <= product_last;
      first_empty <= product_empty;
    end
  end

  // one row per cycle
  // the address adds in two 24-bit halves, with the carry of the lower half worked out a row ahead
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      row_valid <= 1'b0;
    end else if (row_advance) begin
      if (row_valid && !row_last) begin
        row_valid <= 1'b1;
      end else begin
        row_valid <= first_valid && !first_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_advance) begin
      if (row_valid && !row_last) begin
        row_va[23:0] <= row_next_low;
        row_va[47:24] <= row_va[47:24] + row_stride[47:24] + {23'h0, row_next_carry};
        {row_next_carry, row_next_low} <= {1'b0, row_next_low} + {1'b0, row_stride[23:0]};
        row_index <= row_index + 4'd1;
        row_last <= row_index + 4'd1 == row_last_index;
      end else begin
        row_ctx <= first_ctx;
        row_store <= first_store;
        row_va[23:0] <= first_low;
        row_va[47:24] <= first_high + {23'h0, first_low_carry};
        {row_next_carry, row_next_low} <= {1'b0, first_low} + {1'b0, first_stride[23:0]};
        row_bytes <= first_bytes;
        row_index <= first_start;
        row_last <= first_start == first_last;
        row_stride <= first_stride;
        row_last_index <= first_last;
      end
    end
  end

  // checks
  a_row_order : assert property (@(posedge clk) disable iff (rst !== 1'b0) row_valid && row_ready && !row_last && !kill |=> kill || (row_valid && row_index == $past(row_index) + 4'd1));
  a_row_address : assert property (@(posedge clk) disable iff (rst !== 1'b0 || kill) row_valid && row_ready && !row_last |=> row_va == $past(row_va + row_stride));
  a_no_barrier_overlap : assert property (@(posedge clk) disable iff (rst !== 1'b0) config_valid |-> pipeline_empty);

endmodule
