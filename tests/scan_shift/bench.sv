// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_bench;

  `include "chain_table.svh"

  localparam real PERIOD = 10.0;
  localparam SNAPSHOTS = 17;
  localparam EDGES = 2 * LONGEST + SNAPSHOTS;
  localparam REPORTS = 5;
  localparam PROGRESS = 250;

  reg [CHAINS-1:0] chain_input;
  wire [CHAINS-1:0] chain_output;
  reg [DOMAINS-1:0] domain_clock;

  reg pattern [0:CHAINS-1][0:EDGES];
  reg observed [0:CHAINS-1][0:EDGES];
  integer flop_errors [0:CHAINS-1];
  integer first_position [0:CHAINS-1];
  string first_flop [0:CHAINS-1];
  integer output_errors [0:CHAINS-1];
  integer first_shift [0:CHAINS-1];
  integer reports [0:CHAINS-1];
  integer domains_done = 0;

  `include "chain_netlist.svh"

  function automatic string inverted(input integer hops);
    if (hops % 2)
      inverted = " inverted";
    else
      inverted = "";
  endfunction

  function automatic integer last_shift(input integer chain);
    last_shift = length_of(chain) + (length_of(chain) > SNAPSHOTS - 1 ? length_of(chain) : SNAPSHOTS - 1);
  endfunction

  // Fill the patterns and clear the counts
  // Each chain shifts a 16-bit maximal-length LFSR sequence. Two positions of a
  // chain then disagree within any 17 consecutive shifts, so a misplaced flop fails
  // one of the 17 snapshots and a wrong latency fails the output window.
  initial begin : fill
    integer chain;
    integer shift;
    reg [15:0] state;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state = 16'hACE1 + 16'd7919 * chain[15:0];
      if (state == 16'd0)
        state = 16'd1;
      for (shift = 0; shift <= EDGES; shift = shift + 1) begin
        pattern[chain][shift] = state[15];
        observed[chain][shift] = 1'bx;
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
      flop_errors[chain] = 0;
      first_position[chain] = -1;
      first_flop[chain] = "";
      output_errors[chain] = 0;
      first_shift[chain] = -1;
      reports[chain] = 0;
    end
  end

  // Compare one flop with its position in the chain
  // The flop's state node is IQN, so the captured scan input is its complement.
  task automatic check_flop(input integer chain, input integer position, input string name,
                            input state, input integer shifts);
    reg expected;
    begin
      expected = pattern[chain][shifts - 1 - position] ^ position[0];
      if (state !== ~expected) begin
        if (flop_errors[chain] < REPORTS)
          $display("scan_shift: chain %0d position %0d (%s) holds %b after %0d shifts, expected %b",
                   index_of(chain), position, name, ~state, shifts, expected);
        flop_errors[chain] = flop_errors[chain] + 1;
        if (first_position[chain] < 0 || position < first_position[chain]) begin
          first_position[chain] = position;
          first_flop[chain] = name;
        end
      end
    end
  endtask

  // Report the flop snapshots of one chain
  task automatic report_flops(input integer chain);
    begin
      if (flop_errors[chain] == 0)
        $display("scan_shift: chain %0d (%s to %s): all %0d flops hold the expected bits in %0d snapshots",
                 index_of(chain), input_of(chain), output_of(chain), length_of(chain), SNAPSHOTS);
      else
        $display("scan_shift: chain %0d FAIL: %0d wrong flop states, first wrong at position %0d (%s)",
                 index_of(chain), flop_errors[chain], first_position[chain], first_flop[chain]);
      reports[chain] = reports[chain] + 1;
    end
  endtask

  // Find the latency and polarity that the scan output does follow
  task automatic diagnose_output(input integer chain);
    integer latency;
    integer polarity;
    integer shifts;
    integer found;
    reg matched;
    begin
      found = -1;
      for (latency = 1; latency + SNAPSHOTS - 1 <= last_shift(chain) && found < 0; latency = latency + 1)
        for (polarity = 0; polarity < 2 && found < 0; polarity = polarity + 1) begin
          matched = 1'b1;
          for (shifts = latency; shifts <= last_shift(chain) && matched; shifts = shifts + 1)
            if (observed[chain][shifts] !== (pattern[chain][shifts - latency] ^ polarity[0]))
              matched = 1'b0;
          if (matched)
            found = 2 * latency + polarity;
        end
      if (found < 0)
        $display("scan_shift: chain %0d: %s follows %s at no latency and polarity", index_of(chain), output_of(chain), input_of(chain));
      else
        $display("scan_shift: chain %0d: %s follows %s after %0d shifts%s, expected %0d shifts%s",
                 index_of(chain), output_of(chain), input_of(chain), found / 2, inverted(found),
                 length_of(chain), inverted(length_of(chain)));
    end
  endtask

  // Report the scan output of one chain
  task automatic report_output(input integer chain);
    integer window;
    begin
      window = last_shift(chain) - length_of(chain) + 1;
      if (output_errors[chain] == 0)
        $display("scan_shift: chain %0d: %s follows %s after %0d shifts%s over %0d shifts",
                 index_of(chain), output_of(chain), input_of(chain), length_of(chain),
                 inverted(length_of(chain)), window);
      else begin
        $display("scan_shift: chain %0d FAIL: %s wrong at %0d of %0d shifts, first after shift %0d",
                 index_of(chain), output_of(chain), output_errors[chain], window, first_shift[chain]);
        diagnose_output(chain);
      end
      reports[chain] = reports[chain] + 1;
    end
  endtask

  // Check a chain after each shift
  task automatic observe(input integer chain, input integer shifts);
    integer length;
    reg expected;
    begin
      length = length_of(chain);
      observed[chain][shifts] = chain_output[chain];

      if (shifts >= length && shifts < length + SNAPSHOTS)
        observe_flops(chain, shifts);
      if (shifts == length + SNAPSHOTS - 1)
        report_flops(chain);

      if (shifts >= length && shifts <= last_shift(chain)) begin
        expected = pattern[chain][shifts - length] ^ length[0];
        if (chain_output[chain] !== expected) begin
          if (output_errors[chain] == 0)
            first_shift[chain] = shifts;
          output_errors[chain] = output_errors[chain] + 1;
        end
      end
      if (shifts == last_shift(chain))
        report_output(chain);
    end
  endtask

  // Shift every domain on its own clock
  // The domains run a quarter period apart, since their clocks are asynchronous.
  genvar domain;
  generate
    for (domain = 0; domain < DOMAINS; domain = domain + 1) begin : shift
      initial begin : run
        integer chain;
        integer shifts;
        integer total;

        domain_clock[domain] = 1'b0;
        total = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          if (domain_of(chain) == domain) begin
            chain_input[chain] = 1'b0;
            if (last_shift(chain) > total)
              total = last_shift(chain);
          end
        $display("scan_shift: %s domain shifts %0d times", clock_of(domain), total);

        #(1.0 + domain * PERIOD / 4);
        for (shifts = 0; shifts < total; shifts = shifts + 1) begin
          for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (domain_of(chain) == domain)
              chain_input[chain] = pattern[chain][shifts];
          #(PERIOD / 4) domain_clock[domain] = 1'b1;
          #(PERIOD / 2) domain_clock[domain] = 1'b0;
          #(PERIOD / 4);
          for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (domain_of(chain) == domain)
              observe(chain, shifts + 1);
          if ((shifts + 1) % PROGRESS == 0)
            $display("scan_shift: %s domain, %0d of %0d shifts", clock_of(domain), shifts + 1, total);
        end
        domains_done = domains_done + 1;
      end
    end
  endgenerate

  // Summarize
  initial begin : summary
    integer chain;
    integer failed;
    integer flops;

    wait (domains_done == DOMAINS);
    failed = 0;
    flops = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      flops = flops + length_of(chain);
      if (flop_errors[chain] != 0 || output_errors[chain] != 0 || reports[chain] != 2)
        failed = failed + 1;
      if (reports[chain] != 2)
        $display("scan_shift: chain %0d FAIL: %0d of 2 checks ran", index_of(chain), reports[chain]);
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, flops);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d flops", failed, CHAINS, flops);
    $finish;
  end

endmodule
