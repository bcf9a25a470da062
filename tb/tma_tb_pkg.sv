`timescale 1ns/1ps

package tma_tb_pkg;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  localparam logic [11:0] REG_ASID = 12'h000;
  localparam logic [11:0] REG_INVALIDATE = 12'h008;
  localparam logic [11:0] REG_FAULT_CLEAR = 12'h010;
  localparam logic [11:0] REG_ID = 12'h018;
  localparam logic [11:0] REG_LINES = 12'h020;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_FLUSHED = 2'd2;

  localparam logic [1:0] CAUSE_NONE = 2'd0;
  localparam logic [1:0] CAUSE_WALK = 2'd1;
  localparam logic [1:0] CAUSE_READ = 2'd2;
  localparam logic [1:0] CAUSE_WRITE = 2'd3;

  typedef struct packed {
    logic [1:0] op;
    logic [47:0] base;
    logic [47:0] stride;
    logic [4:0] rows;
    logic [6:0] bytes;
    logic [2:0] treg;
    logic [3:0] start;
    logic wait_idle;
    logic check_latency;
    logic [7:0] gap;
  } packet_t;

  typedef struct packed {
    logic fault;
    logic [39:0] ppn;
    logic [3:0] perm;
  } page_entry_t;

  // loop bounds kept in variables so that the simulator does not unroll them
  int line_bytes = 64;
  int tile_registers = 8;
  int tile_rows = 16;
  int random_words = 8;

  // shared bench state
  int errors = 0;
  int unsigned now = 0;
  logic [511:0] l1_memory [logic [45:0]];
  logic [511:0] tile_file [0:7][0:15];
  page_entry_t page_table [logic [51:0]];
  int load_walks [logic [51:0]];
  int store_walks [logic [51:0]];
  int total_walks = 0;

  function automatic void report_error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", now, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // initial contents, derived from the address
  function automatic logic [7:0] memory_byte(logic [51:0] address);
    logic [63:0] product;
    product = {12'd0, address} * 64'h9E3779B97F4A7C15;
    return product[63:56] ^ address[7:0];
  endfunction

  function automatic logic [511:0] memory_line(logic [45:0] line);
    logic [511:0] data;
    for (int k = 0; k < line_bytes; k++)
      data[8*k +: 8] = memory_byte({line, 6'(k)});
    return data;
  endfunction

  function automatic logic [511:0] tile_init(int treg, int row);
    logic [511:0] data;
    logic [63:0] product;
    for (int k = 0; k < 64; k++) begin
      product = (64'hA500000 + 64'(treg * 4096 + row * 64 + k)) * 64'hD6E8FEB86659FD93;
      data[8*k +: 8] = product[63:56];
    end
    return data;
  endfunction

  function automatic logic [511:0] l1_read(logic [45:0] line);
    if (l1_memory.exists(line))
      return l1_memory[line];
    return memory_line(line);
  endfunction

  function automatic void reset_tile_file();
    for (int t = 0; t < tile_registers; t++)
      for (int r = 0; r < tile_rows; r++)
        tile_file[t][r] = tile_init(t, r);
  endfunction

  // page table: an entry overrides the default mapping
  function automatic logic [39:0] default_ppn(logic [15:0] asid, logic [35:0] vpn);
    return {asid[3:0], vpn} ^ 40'h00_0013_5000;
  endfunction

  function automatic page_entry_t page_lookup(logic [15:0] asid, logic [35:0] vpn);
    page_entry_t entry;
    if (page_table.exists({asid, vpn}))
      return page_table[{asid, vpn}];
    entry.fault = 1'b0;
    entry.ppn = default_ppn(asid, vpn);
    entry.perm = {vpn[1:0], 2'b11};
    return entry;
  endfunction

  function automatic void map_page(logic [15:0] asid, logic [35:0] vpn, logic [39:0] ppn, logic [3:0] perm);
    page_entry_t entry;
    entry.fault = 1'b0;
    entry.ppn = ppn;
    entry.perm = perm;
    page_table[{asid, vpn}] = entry;
  endfunction

  function automatic void set_perm(logic [15:0] asid, logic [35:0] vpn, logic [3:0] perm);
    page_entry_t entry;
    entry = page_lookup(asid, vpn);
    entry.fault = 1'b0;
    entry.perm = perm;
    page_table[{asid, vpn}] = entry;
  endfunction

  function automatic void unmap_page(logic [15:0] asid, logic [35:0] vpn);
    page_entry_t entry;
    entry.fault = 1'b1;
    entry.ppn = '0;
    entry.perm = '0;
    page_table[{asid, vpn}] = entry;
  endfunction

  function automatic void restore_page(logic [15:0] asid, logic [35:0] vpn);
    if (page_table.exists({asid, vpn}))
      page_table.delete({asid, vpn});
  endfunction

  function automatic int walks_of(logic [15:0] asid, logic [35:0] vpn, bit store);
    if (store)
      return store_walks.exists({asid, vpn}) ? store_walks[{asid, vpn}] : 0;
    return load_walks.exists({asid, vpn}) ? load_walks[{asid, vpn}] : 0;
  endfunction

endpackage
