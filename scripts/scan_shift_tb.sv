`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CONTENT_MARGIN = 256;

  logic clk = 1'b0;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // only the scan ports matter while scan_en is high: every other input floats
  tma dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clk = ~clk;

  int flops;
  int limit;
  int length [CHAINS];
  logic polarity [CHAINS];
  int described_length [CHAINS];
  int described_inverting [CHAINS];
  int errors = 0;

  // history of what was shifted in, newest last
  logic [CHAINS-1:0] shifted [$];

  initial begin
    // the chains as the description gives them
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan shift: +flops=N is required");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), described_length[chain])
          || !$value$plusargs($sformatf("inverting_%0d=%%d", chain), described_inverting[chain])) begin
        $fatal(1, "scan shift: +length_%0d and +inverting_%0d are required", chain, chain);
      end
    end
    limit = 2 * ((flops + CHAINS - 1) / CHAINS) + CHAINS;
    scan_en = 1'b1;
    scan_in = 'x;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end

    // inputs change on the falling edge, and outputs are sampled there, so the count of
    // rising edges since a bit went in is its depth in the chain

    // zeros until every output leaves x: the front arrives after one cycle per flip-flop
    @(negedge clk);
    scan_in = '0;
    begin
      int done;
      done = 0;
      for (int cycle = 1; cycle <= limit && done < CHAINS; cycle++) begin
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
            length[chain] = cycle;
            polarity[chain] = scan_out[chain];
            done++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $error("scan shift: chain %0d still unknown at scan_out after %0d cycles", chain, limit);
        errors++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "scan shift: FAIL, %0d chains broken", errors);
    end

    // the flush must take exactly the described length, with the described inversion
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] != described_length[chain]) begin
        $error("scan shift: chain %0d flush took %0d shifts, the description gives %0d", chain, length[chain],
               described_length[chain]);
        errors++;
      end
      if (polarity[chain] != described_inverting[chain]) begin
        $error("scan shift: chain %0d inverting %0d, the description gives %0d", chain, polarity[chain],
               described_inverting[chain]);
        errors++;
      end
    end

    // one marker bit must take exactly that many cycles
    begin
      int arrival [CHAINS];
      int seen;
      for (int chain = 0; chain < CHAINS; chain++) begin
        arrival[chain] = -1;
      end
      seen = 0;
      scan_in = '1;
      for (int cycle = 1; cycle <= limit && seen < CHAINS; cycle++) begin
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (arrival[chain] < 0 && scan_out[chain] !== polarity[chain]) begin
            arrival[chain] = cycle;
            seen++;
          end
        end
        scan_in = '0;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (arrival[chain] != length[chain]) begin
          $error("scan shift: chain %0d marker took %0d cycles, x front %0d", chain, arrival[chain],
                 length[chain]);
          errors++;
        end
      end
    end

    // random content through every chain, compared bit by bit on unload
    begin
      int longest;
      int total;
      int shortest;
      longest = 0;
      shortest = length[0];
      total = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        longest = length[chain] > longest ? length[chain] : longest;
        shortest = length[chain] < shortest ? length[chain] : shortest;
        total += length[chain];
      end
      for (int cycle = 0; cycle < longest + CONTENT_MARGIN; cycle++) begin
        logic [CHAINS-1:0] value;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle >= length[chain]) begin
            logic expected;
            expected = shifted[cycle - length[chain]][chain] ^ polarity[chain];
            if (scan_out[chain] !== expected) begin
              if (errors < 20) begin
                $error("scan shift: chain %0d bit %0d out %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain], expected);
              end
              errors++;
            end
          end
        end
        value = CHAINS'($urandom);
        scan_in = value;
        shifted.push_back(value);
        @(negedge clk);
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan shift: chain %0d length %0d inverting %0d", chain, length[chain], polarity[chain]);
      end
      $display("scan shift: %0d flip-flops on chains, %0d in the description, lengths %0d to %0d", total,
               flops, shortest, longest);
      if (total != flops) begin
        $error("scan shift: the chains hold %0d flip-flops, the description %0d", total, flops);
        errors++;
      end
      if (longest - shortest > 1 + total / CHAINS / 100) begin
        $error("scan shift: chain lengths %0d to %0d are not near equal", shortest, longest);
        errors++;
      end
    end

    if (errors != 0) begin
      $fatal(1, "scan shift: FAIL, %0d errors", errors);
    end
    $display("scan shift: PASS");
    $finish;
  end

endmodule
