// Floor square root of a 34-bit radicand, one result per cycle. We use the
// restoring digit-by-digit method, 17 iterations of one root bit each. After
// the first, iterations are evaluated in pairs: the remainder and four radicand
// bits are compared against all three subtrahends the pair can need, so each
// pair costs one carry chain and two selections instead of two of each.
module rtb_sqrt (
  input  logic        clk,
  input  logic [33:0] radicand,
  output logic [16:0] root
);

  // Iterations per group. A group boundary must fall after an odd number of
  // iterations, at the end of a pair. The early pairs are narrow, so the first
  // groups take more of them. The last group shares its cycle with the store
  // register of the caller.
  localparam int GROUP_SIZE [6] = '{5, 4, 2, 2, 2, 2};

  function automatic bit ends_stage(int iterations);
    int done = 0;
    for (int group = 0; group < 5; group++) begin
      done += GROUP_SIZE[group];
      if (done == iterations)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit grouping_valid();
    int done = 0;
    for (int group = 0; group < 6; group++) begin
      if (GROUP_SIZE[group] < 1)
        return 1'b0;
      done += GROUP_SIZE[group];
      if (group < 5 && done % 2 == 0)
        return 1'b0;
    end
    return done == 17;
  endfunction

  // Last step before step s that ends in a stage register, or -1
  function automatic int stage_before(int s);
    for (int t = s - 1; t >= 0; t--)
      if (ends_stage(2 * t + 1))
        return t;
    return -1;
  endfunction

  if (!grouping_valid()) begin : grouping_check
    $error("rtb_sqrt: GROUP_SIZE must cover 17 iterations with every boundary after a pair");
  end

  // Step 0 is the first iteration alone, steps 1 to 8 are pairs
  for (genvar s = 0; s <= 8; s++) begin : step
    localparam int K = 2 * s + 1;
    localparam int REST = 34 - 2 * K;

    logic [K-1:0] root_next;
    logic [K:0]   remainder_next;
    logic [K-1:0] root_q;
    logic [K:0]   remainder_q;

    if (s == 0) begin : single
      assign root_next = |radicand[33:32];
      assign remainder_next = radicand[33:32] - {1'b0, root_next};
    end else begin : double
      localparam int J = K - 2;

      logic [J-1:0] root_in;
      logic [J+4:0] window;
      logic [J+4:0] first_difference;
      logic [J+3:0] accepted_difference;
      logic [J+3:0] rejected_difference;
      logic         first_accept;
      logic         second_accept;

      // Root bits. A pair that does not follow a stage register directly
      // takes the registered bits from the spare copy, to split the fanout.
      localparam int STAGE = stage_before(s);
      localparam int RECENT = 2 * (s - 1 - STAGE);

      logic [J-1:0] root_accept_in;
      logic [J-1:0] root_shifted_in;

      if (STAGE >= 0 && RECENT > 0) begin : from_spare
        assign root_in = {step[STAGE].stage.split.spare_q, step[s-1].root_q[RECENT-1:0]};
        assign root_accept_in = root_in;
        assign root_shifted_in = root_in;
      end else if (STAGE == s - 1) begin : from_stage
        assign root_in = step[s-1].root_q;
        assign root_accept_in = step[s-1].stage.accept_copy.root_q;
        assign root_shifted_in = step[s-1].stage.shifted_copy.root_q;
      end else begin : from_previous
        assign root_in = step[s-1].root_q;
        assign root_accept_in = root_in;
        assign root_shifted_in = root_in;
      end
      assign window = {step[s-1].remainder_q, step[s-1].rest.rest_q[REST+3:REST]};

      // First iteration, shifted by two places: window - (16q + 4)
      assign first_difference = window - {1'b0, root_in, 4'b0100};

      // Second iteration after an accept, window - (24q + 9), or after a
      // reject, window - (8q + 1). Each is only used in its own case, where it
      // fits J+4 bits, so the upper bits are dropped.
      assign accepted_difference = window[J+3:0] - {root_accept_in, 4'b0000} - {1'b0, root_shifted_in, 3'b000} - (J+4)'(9);
      assign rejected_difference = window[J+3:0] - {1'b0, root_in, 3'b001};

      assign first_accept = ~first_difference[J+4];
      assign second_accept = first_accept ? ~accepted_difference[J+3] : ~rejected_difference[J+3];
      assign root_next = {root_in, first_accept, second_accept};

      always_comb begin
        case ({first_accept, second_accept})
          2'b11:   remainder_next = accepted_difference[K:0];
          2'b10:   remainder_next = first_difference[K:0];
          2'b01:   remainder_next = rejected_difference[K:0];
          default: remainder_next = window[K:0];
        endcase
      end
    end

    // Radicand bits still to come
    if (REST > 0) begin : rest
      logic [REST-1:0] rest_next;
      logic [REST-1:0] rest_q;

      if (s == 0) begin : single
        assign rest_next = radicand[REST-1:0];
      end else begin : double
        assign rest_next = step[s-1].rest.rest_q[REST-1:0];
      end

      if (ends_stage(K)) begin : stage
        always_ff @(posedge clk)
          rest_q <= rest_next;
      end else begin : direct
        assign rest_q = rest_next;
      end
    end

    // Stage register or straight through
    if (ends_stage(K)) begin : stage
      always_ff @(posedge clk)
        remainder_q <= remainder_next;

      // The next pair's second iteration after an accept takes the root bits
      // twice, once shifted, each from a copy of its own, to keep every copy
      // under 16 loads.
      if (s < 8) begin : accept_copy
        (* keep *) logic [K-1:0] root_q;

        (* keep *) always_ff @(posedge clk)
          root_q <= root_next;
      end

      if (s < 8) begin : shifted_copy
        (* keep *) logic [K-1:0] root_q;

        (* keep *) always_ff @(posedge clk)
          root_q <= root_next;
      end

      // When the next group holds more than one pair, the root is registered
      // twice. Both copies carry keep, so Yosys cannot merge them.
      if (s + 2 <= 8 && !ends_stage(K + 2)) begin : split
        (* keep *) logic [K-1:0] spare_q;

        (* keep *) always_ff @(posedge clk)
          root_q <= root_next;

        (* keep *) always_ff @(posedge clk)
          spare_q <= root_next;
      end else begin : single
        always_ff @(posedge clk)
          root_q <= root_next;
      end
    end else begin : direct
      assign root_q = root_next;
      assign remainder_q = remainder_next;
    end
  end

  assign root = step[8].root_q;

endmodule
