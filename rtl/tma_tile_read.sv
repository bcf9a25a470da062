module tma_tile_read (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         test_enable,
  input  logic         kill,

  input  logic         xl_valid,
  output logic         xl_ready,
  input  logic [2:0]   xl_ctx,
  input  logic [3:0]   xl_index,
  input  logic         xl_store,
  input  logic [47:0]  xl_va,
  input  logic [6:0]   xl_bytes,
  input  logic         xl_split,
  input  logic [45:0]  xl_line0,
  input  logic [45:0]  xl_line1,
  input  logic         xl_fault,
  input  logic         xl_fault_piece,
  input  logic [1:0]   xl_fault_cause,

  output logic [2:0]   read_check_ctx,
  output logic [3:0]   read_check_row,
  input  logic         store_read_ok,
  input  logic [2:0]   read_check_treg,

  output logic         trf_rd_valid,
  input  logic         trf_rd_ready,
  output logic [2:0]   trf_rd_treg,
  output logic [3:0]   trf_rd_row,
  input  logic [511:0] trf_rd_data,

  output logic         al_valid,
  input  logic         al_ready,
  output logic [2:0]   al_ctx,
  output logic [3:0]   al_index,
  output logic         al_store,
  output logic [2:0]   al_treg,
  output logic [5:0]   al_offset,
  output logic [6:0]   al_bytes,
  output logic         al_split,
  output logic [45:0]  al_line0,
  output logic [45:0]  al_line1,
  output logic [511:0] al_data,
  output logic [63:0]  al_mask0,
  output logic [63:0]  al_mask1,

  output logic         fault_valid,
  output logic [2:0]   fault_ctx,
  output logic [3:0]   fault_index,
  output logic [47:0]  fault_va,
  output logic         fault_piece,
  output logic [1:0]   fault_cause,
  output logic         empty
);

  // rows between the read request and the queue head, which the aligner cannot stall
  localparam int DEPTH = 6;

  typedef struct packed {
    logic [2:0]  ctx;
    logic [3:0]  index;
    logic        store;
    logic [2:0]  treg;
    logic [47:0] va;
    logic [6:0]  bytes;
    logic        split;
    logic [45:0] line0;
    logic [45:0] line1;
    logic        fault;
    logic        piece;
    logic [1:0]  cause;
  } row_t;

  row_t        incoming;
  row_t [1:0]  held;
  logic [1:0]  held_count;
  logic        held_push;
  logic        held_pop;
  logic [1:0]  held_write;
  logic [1:0]  held_clk;

  row_t        request;
  logic        request_valid;
  logic        request_read;
  logic        request_advance;
  logic        head_needs_read;
  logic        head_move;
  logic        request_clk;

  row_t        stage [4];
  logic [3:0]  stage_valid;
  logic [511:0] read_data;

  logic        align_valid;
  logic [511:0] align_data;
  logic [6:0]  head_end;

  row_t [DEPTH-1:0] queue;
  logic [DEPTH-1:0][511:0] queue_data;
  logic [2:0]  queue_count;
  logic [2:0]  occupied;
  logic        queue_push;
  logic        queue_pop;
  logic [2:0]  queue_write;
  logic        halt;

  always_comb begin
    incoming.ctx = xl_ctx;
    incoming.index = xl_index;
    incoming.store = xl_store;
    incoming.treg = '0;
    incoming.va = xl_va;
    incoming.bytes = xl_bytes;
    incoming.split = xl_split;
    incoming.line0 = xl_line0;
    incoming.line1 = xl_line1;
    incoming.fault = xl_fault;
    incoming.piece = xl_fault_piece;
    incoming.cause = xl_fault_cause;
  end

  // two-entry input buffer, so xl_ready comes from the count alone
  assign xl_ready = held_count != 2'd2;
  assign held_push = xl_valid && xl_ready && !kill;
  assign held_pop = head_move;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      held_count <= '0;
    end else begin
      held_count <= held_count + {1'b0, held_push} - {1'b0, held_pop};
    end
  end

  assign held_write[0] = held_pop || (held_push && held_count == 2'd0);
  assign held_write[1] = held_push && (held_count == 2'd2 || (held_count == 2'd1 && !held_pop));

  for (genvar i = 0; i < 2; i++) begin : g_held_gate
    tma_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (held_write[i]),
      .test_enable (test_enable),
      .gated_clk   (held_clk[i])
    );
  end

  always_ff @(posedge held_clk[0]) begin
    held[0] <= held_pop && held_count == 2'd2 ? held[1] : incoming;
  end

  always_ff @(posedge held_clk[1]) begin
    held[1] <= incoming;
  end

  // scoreboard check and read request
  assign read_check_ctx = held[0].ctx;
  assign read_check_row = held[0].index;
  assign head_needs_read = held[0].store && !held[0].fault;
  assign request_advance = request_valid && (!request_read || (trf_rd_valid && trf_rd_ready));
  assign queue_pop = (al_valid && al_ready) || fault_valid;
  assign head_move = held_count != 2'd0 && !halt && !kill && (!request_valid || request_advance) && (!head_needs_read || store_read_ok) && (occupied < 3'(DEPTH) || queue_pop);

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      request_valid <= 1'b0;
      request_read <= 1'b0;
    end else if (head_move) begin
      request_valid <= 1'b1;
      request_read <= head_needs_read;
    end else if (request_advance) begin
      request_valid <= 1'b0;
      request_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_early || kill) begin
      trf_rd_valid <= 1'b0;
    end else if (head_move) begin
      trf_rd_valid <= head_needs_read;
    end else if (request_advance) begin
      trf_rd_valid <= 1'b0;
    end
  end

  tma_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (head_move),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= held[0];
    request.treg <= read_check_treg;
    trf_rd_treg <= read_check_treg;
    trf_rd_row <= held[0].index;
  end

  // fixed latency through the read and the aligner
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], request_advance};
    end
  end

  always_ff @(posedge clk) begin
    stage[0] <= request;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
    stage[3] <= stage[2];
    read_data <= trf_rd_data;
  end

  tma_store_align u_store_align (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (stage_valid[1] && stage[1].store && !stage[1].fault),
    .row_data    (read_data),
    .offset      (stage[1].va[5:0]),
    .bytes       (stage[1].bytes),
    .out_valid   (align_valid),
    .line_data   (align_data),
    .mask0       (),
    .mask1       ()
  );

  // allocation queue, head in entry 0
  assign queue_push = stage_valid[3];

  // The count of occupied entries is formed for both values of head_move, which then only
  // selects: trf_rd_ready reaches a multiplexer here and no adder, whose arcs from one output to
  // another the timing views of the block cannot carry.
  logic [2:0] occupied_if_move;
  logic [2:0] occupied_if_hold;

  assign occupied_if_move = occupied + {2'b0, !queue_pop};
  assign occupied_if_hold = occupied - {2'b0, queue_pop};
  assign queue_write = queue_pop ? queue_count - 3'd1 : queue_count;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      queue_count <= '0;
      occupied <= '0;
      halt <= 1'b0;
    end else begin
      queue_count <= queue_count + {2'b0, queue_push} - {2'b0, queue_pop};
      occupied <= head_move ? occupied_if_move : occupied_if_hold;
      if (fault_valid) begin
        halt <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic entry_load;
    logic entry_write;
    logic entry_clk;

    assign entry_load = queue_push && queue_write == 3'(i);

    if (i < DEPTH - 1) begin : g_shift
      assign entry_write = entry_load || queue_pop;
    end else begin : g_last
      assign entry_write = entry_load;
    end

    tma_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    if (i < DEPTH - 1) begin : g_shift_data
      always_ff @(posedge entry_clk) begin
        if (entry_load) begin
          queue[i] <= stage[3];
          queue_data[i] <= align_data;
        end else begin
          queue[i] <= queue[i + 1];
          queue_data[i] <= queue_data[i + 1];
        end
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clk) begin
        queue[i] <= stage[3];
        queue_data[i] <= align_data;
      end
    end
  end

  assign al_valid = queue_count != 3'd0 && !queue[0].fault && !halt;
  assign al_ctx = queue[0].ctx;
  assign al_index = queue[0].index;
  assign al_store = queue[0].store;
  assign al_treg = queue[0].treg;
  assign al_offset = queue[0].va[5:0];
  assign al_bytes = queue[0].bytes;
  assign al_split = queue[0].split;
  assign al_line0 = queue[0].line0;
  assign al_line1 = queue[0].line1;
  assign al_data = queue_data[0];

  // byte masks from the head's offset and length, bytes at or above 64 go to the next line
  assign head_end = {1'b0, queue[0].va[5:0]} + queue[0].bytes;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      al_mask0[j] = 7'(j) >= {1'b0, queue[0].va[5:0]} && 7'(j) < head_end;
      al_mask1[j] = 7'(j + 64) < head_end;
    end
  end

  // a faulted row leaves only from the head, then the queue waits for the kill
  assign fault_valid = queue_count != 3'd0 && queue[0].fault && !halt;
  assign fault_ctx = queue[0].ctx;
  assign fault_index = queue[0].index;
  assign fault_va = queue[0].va;
  assign fault_piece = queue[0].piece;
  assign fault_cause = queue[0].cause;

  // nothing between the lookahead and the allocation point
  assign empty = held_count == 2'd0 && occupied == 3'd0;

  // checks
  a_queue_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0) occupied <= 3'(DEPTH) && queue_count <= occupied);
  a_align_in_step : assert property (@(posedge clk) disable iff (rst !== 1'b0) stage_valid[3] && stage[3].store && !stage[3].fault |-> align_valid);

endmodule
