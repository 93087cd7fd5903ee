// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  logic [CLOCKS-1:0] clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int          failures;
  int          measured [CHAINS];
  int          ones [CHAINS];
  int          wrong [CHAINS];
  int          compared [CHAINS];
  int          first_wrong [CHAINS];
  logic [30:0] sent [CHAINS];
  logic [30:0] expected [CHAINS];
  logic [CHAINS-1:0] held;
  logic [CHAINS-1:0] moved;

  function automatic logic [30:0] prbs_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  task automatic fault(int chain, string text);
    $display("scan_flush: FAIL chain %0d (%s): %s", chain, clock_name(CHAIN_CLOCK[chain]), text);
    failures++;
  endtask

  // Shift once on one clock, 40 ns a cycle. Inputs change at the start of
  // the cycle and outputs are read at its end.
  task automatic shift(int index);
    #10 clock[index] = 1'b1;
    #20 clock[index] = 1'b0;
    #10;

    // Hold every chain of another clock
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_CLOCK[chain] != index && !moved[chain] && scan_out[chain] !== held[chain]) begin
        moved[chain] = 1'b1;
        fault(chain, $sformatf("output changes while only %s is clocked", clock_name(index)));
      end
    end
  endtask

  initial begin
    failures = 0;
    moved = '0;
    clock = '0;
    scan_in = '0;
    #100;

    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      ones[chain] = 0;
      wrong[chain] = 0;
      compared[chain] = 0;
      if (CHAIN_CLOCK[chain] < 0) begin
        fault(chain, "no clock traced to the chain, so it is never shifted");
      end
    end

    for (int index = 0; index < CLOCKS; index++) begin
      int members;
      members = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        members += int'(CHAIN_CLOCK[chain] == index);
      end
      if (members == 0) begin
        continue;
      end
      $display("scan_flush: %s, %0d chains, window of %0d cycles", clock_name(index), members, WINDOW[index]);
      held = scan_out;

      // Flush with zeros
      scan_in = '0;
      for (int cycle = 0; cycle < WINDOW[index]; cycle++) begin
        shift(index);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] == index && scan_out[chain] !== 1'b0) begin
          fault(chain, $sformatf("output is %b after %0d zeros", scan_out[chain], WINDOW[index]));
        end
      end

      // Walk a single one through
      for (int cycle = 0; cycle < WINDOW[index]; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = (CHAIN_CLOCK[chain] == index && cycle == 0);
        end
        shift(index);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (CHAIN_CLOCK[chain] == index && scan_out[chain] !== 1'b0) begin
            if (ones[chain] == 0) begin
              measured[chain] = cycle + 1;
            end
            ones[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] != index) begin
          continue;
        end
        if (ones[chain] == 0) begin
          fault(chain, $sformatf("walking one lost within %0d cycles", WINDOW[index]));
        end else if (ones[chain] > 1) begin
          fault(chain, $sformatf("walking one seen in %0d cycles, first after %0d shifts", ones[chain], measured[chain]));
        end else if (CHAIN_LENGTH[chain] >= 0 && measured[chain] != CHAIN_LENGTH[chain]) begin
          fault(chain, $sformatf("walking one out after %0d shifts, but the chain holds %0d flops", measured[chain], CHAIN_LENGTH[chain]));
        end
      end

      // Shift a pseudo-random sequence longer than the chain, then zeros
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain] = 31'h2545f491 ^ (31'(chain) * 31'd7919);
        expected[chain] = sent[chain];
        first_wrong[chain] = -1;
      end
      for (int cycle = 0; cycle < 2 * WINDOW[index]; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (CHAIN_CLOCK[chain] == index) begin
            scan_in[chain] = cycle < WINDOW[index] ? sent[chain][30] : 1'b0;
            sent[chain] = prbs_step(sent[chain]);
          end else begin
            scan_in[chain] = 1'b0;
          end
        end
        shift(index);
        for (int chain = 0; chain < CHAINS; chain++) begin
          int position;
          logic bit_expected;
          if (CHAIN_CLOCK[chain] != index || measured[chain] < 0 || ones[chain] != 1) begin
            continue;
          end
          position = cycle - (measured[chain] - 1);
          bit_expected = 1'b0;
          if (position >= 0 && position < WINDOW[index]) begin
            bit_expected = expected[chain][30];
            expected[chain] = prbs_step(expected[chain]);
          end
          compared[chain]++;
          if (scan_out[chain] !== bit_expected) begin
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = position;
            end
            wrong[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] == index && wrong[chain] > 0 && wrong[chain] == compared[chain]) begin
          fault(chain, $sformatf("every one of %0d pseudo-random bits inverted", compared[chain]));
        end else if (CHAIN_CLOCK[chain] == index && wrong[chain] > 0) begin
          fault(chain, $sformatf("%0d of %0d pseudo-random bits wrong, first at bit %0d", wrong[chain], compared[chain], first_wrong[chain]));
        end
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: chain %0d, %s, length %0d, traced %0d, %0d pattern bits, %0d wrong",
               chain, clock_name(CHAIN_CLOCK[chain]), measured[chain], CHAIN_LENGTH[chain], compared[chain], wrong[chain]);
    end
    if (failures == 0) begin
      $display("scan_flush: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan_flush: FAIL, %0d faults", failures);
    end
    $finish;
  end

endmodule
