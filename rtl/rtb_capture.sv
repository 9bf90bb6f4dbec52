// ADC capture into the sample banks. A state machine (sync, idle, burst) works
// on the registered strobe, one cycle behind the ports, and sends each burst to
// the slot that the pointer names. Every channel keeps its last even and odd
// sample, and each even sample completes a packed word of three. The words of
// channels 0 to 7 are written in the cycle after the strobe register and those
// of channels 8 to 15 one cycle later, so each bank port takes one write a cycle.
// The sample, word and bank-port registers sit behind clock gates that open
// only on the edges where they load.
module rtb_capture (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               counter_rst_n,
  input  logic [159:0]       adc_data,
  input  logic               adc_strobe,
  input  logic               restart,
  input  logic [1:0]         restart_slot,
  input  logic               clear_counters,
  output logic [7:0]         write_enable,
  output logic [7:0][9:0]    write_address,
  output logic [7:0][31:0]   write_data,
  output logic [3:0]         slot_valid,
  output logic [31:0]        capture_status,
  output logic [15:0]        ignored_strobes,
  output logic [15:0]        discarded_bursts
);

  localparam logic [1:0] SYNC = 2'd0;
  localparam logic [1:0] IDLE = 2'd1;
  localparam logic [1:0] BURST = 2'd2;

  logic [15:0][9:0] adc_sample;
  logic [7:0][9:0]  upper_sample;
  logic             strobe;

  logic [1:0]       state;
  logic [1:0]       pointer;
  logic [8:0]       sample_count;
  logic             over_long;
  logic [3:0]       gap;
  logic             hold_count;

  logic             take;
  logic             ignore;
  logic             burst_end;
  logic             complete;
  logic [8:0]       index;
  logic             store;
  logic             store_even;
  logic             store_odd;
  logic             last_sample;
  logic             write_now;
  logic [6:0]       word_index;

  logic [15:0][9:0] even_sample;
  logic [15:0][9:0] odd_sample;
  // one copy for each half of the banks, 0 to 3 and 4 to 7
  (* keep *) logic [1:0][1:0] write_slot;
  (* keep *) logic [1:0][6:0] upper_index;
  (* keep *) logic [1:0][1:0] upper_slot;

  // port registers
  // The sample registers load on the edge that registers the strobe, so their
  // gate takes the strobe port itself. The upper half moves on one edge later.
  logic sample_clk;
  logic upper_clk;

  rtb_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (adc_strobe),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  rtb_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (strobe),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge sample_clk)
    adc_sample <= adc_data;

  always_ff @(posedge upper_clk)
    upper_sample <= adc_sample[15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= adc_strobe;
    end
  end

  // strobe decisions
  assign take = strobe && (state == IDLE || (state == BURST && gap >= 4'd4));
  assign ignore = strobe && state == BURST && gap < 4'd4;
  assign burst_end = !strobe && state == BURST && gap == 4'd8;
  assign complete = sample_count == 9'd256 && !over_long;

  assign index = (state == IDLE) ? 9'd0 : sample_count;
  assign store = take && !index[8];
  assign store_even = store && !index[0];
  assign store_odd = store && index[0];
  assign last_sample = index == 9'd255;
  assign write_now = store && ((!index[0] && index[7:1] != 7'd0) || last_sample);
  assign word_index = last_sample ? 7'd127 : index[7:1] - 7'd1;

  // capture state
  // We run one cycle behind the ports, so the first strobe register value
  // seen after a reset release or a restart belongs to a cycle before sync
  // began. hold_count keeps that cycle out of the strobe-free count. keep:
  // pointer equals the write_slot copies below and must not merge into them.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SYNC;
      pointer <= 2'd0;
      slot_valid <= 4'd0;
      sample_count <= 9'd0;
      over_long <= 1'b0;
      gap <= 4'd0;
      hold_count <= 1'b1;
    end else begin
      hold_count <= restart;

      case (state)
        SYNC: begin
          if (strobe || hold_count) begin
            gap <= 4'd0;
          end else if (gap == 4'd7) begin
            state <= IDLE;
          end else begin
            gap <= gap + 4'd1;
          end
        end

        IDLE: begin
          if (strobe) begin
            state <= BURST;
            slot_valid[pointer] <= 1'b0;
            sample_count <= 9'd1;
            gap <= 4'd1;
          end
        end

        default: begin
          if (take) begin
            gap <= 4'd1;
            if (sample_count[8]) begin
              over_long <= 1'b1;
            end else begin
              sample_count <= sample_count + 9'd1;
            end
          end else if (burst_end) begin
            state <= IDLE;
            pointer <= pointer + 2'd1;
            slot_valid[pointer] <= complete;
            sample_count <= 9'd0;
            over_long <= 1'b0;
          end else begin
            gap <= gap + 4'd1;
          end
        end
      endcase

      // The strobe seen at this edge was sampled before the restart, so its
      // flag and counter updates above still stand.
      if (restart) begin
        state <= SYNC;
        pointer <= restart_slot;
        sample_count <= 9'd0;
        over_long <= 1'b0;
        gap <= 4'd0;
      end
    end
  end

  assign capture_status = {6'd0, state, 6'd0, over_long, sample_count, slot_valid, 2'd0, pointer};

  // counters
  always_ff @(posedge clk or negedge counter_rst_n) begin
    if (!counter_rst_n) begin
      ignored_strobes <= 16'd0;
    end else if (clear_counters) begin
      ignored_strobes <= 16'd0;
    end else if (ignore && ignored_strobes != 16'hffff) begin
      ignored_strobes <= ignored_strobes + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge counter_rst_n) begin
    if (!counter_rst_n) begin
      discarded_bursts <= 16'd0;
    end else if (clear_counters) begin
      discarded_bursts <= 16'd0;
    end else if (burst_end && !complete && discarded_bursts != 16'hffff) begin
      discarded_bursts <= discarded_bursts + 16'd1;
    end
  end

  // last samples of each channel
  logic odd_clk;
  logic even_clk;
  logic even_upper_clk;
  logic store_even_late;

  rtb_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (store_odd),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  rtb_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (store_even),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge odd_clk)
    odd_sample <= adc_sample;

  always_ff @(posedge even_clk)
    even_sample[7:0] <= adc_sample[7:0];

  // upper channels, one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_even_late <= 1'b0;
    end else begin
      store_even_late <= store_even;
    end
  end

  rtb_clock_gate u_even_upper_gate (
    .clk         (clk),
    .enable      (store_even_late),
    .test_enable (scan_en),
    .gated_clk   (even_upper_clk)
  );

  always_ff @(posedge even_upper_clk)
    even_sample[15:8] <= upper_sample;

  // We keep copies of the pointer for the write addresses, one for each half
  // of the banks, so that no copy drives more than 16 inputs. keep stops
  // synthesis from merging the copies.
  for (genvar h = 0; h < 2; h++) begin : g_half
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot[h] <= 2'd0;
      end else if (restart) begin
        write_slot[h] <= restart_slot;
      end else if (burst_end) begin
        write_slot[h] <= write_slot[h] + 2'd1;
      end
    end

    // upper channels, one cycle later
    (* keep *) always_ff @(posedge clk) begin
      upper_index[h] <= word_index;
      upper_slot[h] <= write_slot[h];
    end
  end

  // We duplicate the registers that steer the bank writes, one set per bank
  // and one select pair per 10-bit group, so that no copy drives more than 16
  // loads.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    (* keep *) logic last_copy;
    logic        port_clk;
    logic [3:0]  select_upper;
    logic [3:0]  select_lower;
    logic [29:0] lower_word;
    logic [29:0] upper_word;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_copy <= 1'b0;
      end else begin
        last_copy <= last_sample;
      end
    end

    for (genvar g = 0; g < 4; g++) begin : g_group
      (* keep *) logic upper_copy;
      (* keep *) logic lower_copy;

      (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          upper_copy <= 1'b0;
          lower_copy <= 1'b0;
        end else begin
          upper_copy <= write_now;
          lower_copy <= !write_now;
        end
      end

      assign select_upper[g] = upper_copy;
      assign select_lower[g] = lower_copy;
    end

    // packed words
    assign lower_word = last_sample ? {10'd0, adc_sample[b], even_sample[b]} : {adc_sample[b], odd_sample[b], even_sample[b]};
    assign upper_word = {last_copy ? 10'd0 : upper_sample[b], odd_sample[b + 8], even_sample[b + 8]};

    // SRAM port registers
    // An asynchronous reset here could move the SRAM pins inside their hold
    // time during a write. The selects are cleared by the reset instead, so
    // these registers load zero at every edge while it is active. Address and
    // data load only for a write and during the reset, and hold in between.
    rtb_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (write_now || select_upper[0] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge clk)
      write_enable[b] <= write_now || select_upper[0];

    always_ff @(posedge port_clk) begin
      write_address[b] <= select_upper[0] ? {1'b1, upper_slot[b/4], upper_index[b/4]} : select_lower[0] ? {1'b0, write_slot[b/4], word_index} : 10'd0;
      write_data[b][9:0] <= select_upper[1] ? upper_word[9:0] : select_lower[1] ? lower_word[9:0] : 10'd0;
      write_data[b][19:10] <= select_upper[2] ? upper_word[19:10] : select_lower[2] ? lower_word[19:10] : 10'd0;
      write_data[b][29:20] <= select_upper[3] ? upper_word[29:20] : select_lower[3] ? lower_word[29:20] : 10'd0;
      write_data[b][31:30] <= 2'd0;
    end
  end

endmodule
