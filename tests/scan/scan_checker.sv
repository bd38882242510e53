module scan_checker #(
  parameter int Chains = 6,
  parameter int MaxBits = 4096
) (
  input  logic              clk,
  output logic [Chains-1:0] scan_in,
  input  logic [Chains-1:0] scan_out
);

  localparam int ReportLimit = 10;

  int lengths[Chains];
  bit pattern[Chains][MaxBits];
  int longest;
  int shifts;
  int checked;
  int mismatches;
  int chain_errors[Chains];

  function automatic void read_lengths();
    string file_name;
    int file;
    int chain;
    int length;
    if (!$value$plusargs("lengths=%s", file_name)) begin
      $fatal(1, "scan shift: FAIL, no +lengths=FILE given");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: FAIL, cannot open %s", file_name);
    end
    for (int index = 0; index < Chains; index++) begin
      if ($fscanf(file, "%d %d\n", chain, length) != 2 || chain != index || length <= 0
          || 2 * length > MaxBits) begin
        $fatal(1, "scan shift: FAIL, line %0d of %s is not chain %0d and its length", index + 1,
               file_name, index);
      end
      lengths[index] = length;
    end
    $fclose(file);
  endfunction

  initial begin
    scan_in = '0;
    read_lengths();
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      chain_errors[chain] = 0;
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end

    // each chain gets its own random pattern, two chain lengths of the longest
    shifts = 2 * longest;
    void'($urandom(20261225));
    for (int chain = 0; chain < Chains; chain++) begin
      for (int index = 0; index < shifts; index++) begin
        pattern[chain][index] = 1'($urandom());
      end
    end

    // Bit n enters at rising edge n + 1 and leaves a chain of length L after rising edge n + L,
    // so it is seen at the falling edge that follows.
    checked = 0;
    mismatches = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (edge_count >= lengths[chain]) begin
          checked++;
          if (scan_out[chain] !== pattern[chain][edge_count - lengths[chain]]) begin
            mismatches++;
            chain_errors[chain]++;
            if (mismatches <= ReportLimit) begin
              $display("scan shift: chain %0d bit %0d of %0d reads %b after %0d shifts, expected %b",
                       chain, edge_count - lengths[chain], lengths[chain], scan_out[chain], edge_count,
                       pattern[chain][edge_count - lengths[chain]]);
            end
          end
        end
        if (edge_count < shifts) begin
          scan_in[chain] = pattern[chain][edge_count];
        end
      end
    end

    // summary
    begin
      int flops;
      int failed_chains;
      flops = 0;
      failed_chains = 0;
      for (int chain = 0; chain < Chains; chain++) begin
        flops += lengths[chain];
        if (chain_errors[chain] != 0) begin
          failed_chains++;
          $display("scan shift: chain %0d (%0d flops) has %0d wrong bits", chain, lengths[chain],
                   chain_errors[chain]);
        end
      end
      if (mismatches != 0) begin
        $display("scan shift: FAIL, %0d of %0d chains wrong, %0d of %0d bits", failed_chains, Chains,
                 mismatches, checked);
        $fatal(1, "scan shift failed");
      end
      $display("scan shift: PASS, %0d chains of %0d flops in all (longest %0d), %0d bits checked in %0d shifts",
               Chains, flops, longest, checked, shifts);
    end
    $finish;
  end

endmodule
