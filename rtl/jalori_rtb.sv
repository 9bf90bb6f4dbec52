// Retrospective transmit beamformer. Sixteen channels of RF are captured into
// eight two-port sample banks, four transmit events deep, and each requested
// focal point is summed from 64 delayed, interpolated and weighted samples,
// eight per cycle over eight reads. DISTANCE_UNITS sets how many distances
// start per cycle, and with it the point interval (8 or 10) and latency (27 or 30).
module jalori_rtb #(
  parameter int DISTANCE_UNITS = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic [159:0] adc_data,
  input  logic         adc_strobe,

  input  logic [15:0]  seq_x,
  input  logic [15:0]  seq_y,
  input  logic [15:0]  seq_z,
  input  logic [7:0]   seq_tag,
  input  logic         seq_valid,

  output logic [19:0]  up_sample,
  output logic [7:0]   up_tag,
  output logic         up_valid,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SLOTS = (20 + DISTANCE_UNITS - 1) / DISTANCE_UNITS;

  // resets
  logic core_rst_sync_n;
  logic cfg_rst_to_core_n;
  logic cfg_rst_sync_n;
  logic core_rst_to_cfg_n;
  logic point_rst_n;

  rtb_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  rtb_reset_sync u_cfg_reset_to_core (
    .clk       (core_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_to_core_n)
  );

  rtb_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // The core reset as the register file sees it asserts at once and releases
  // at the second cfg_clk edge. Only the response registers of a CONTROL write
  // and of a status read take it (rtb_axi_regs).
  rtb_reset_sync u_core_reset_to_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_to_cfg_n)
  );

  // The point pipeline and the counters stop on either reset, because a cfg
  // reset clears the geometry that the points in flight depend on.
  assign point_rst_n = core_rst_sync_n & cfg_rst_to_core_n;

  // configuration registers
  logic [3:0][2:0][15:0]  source_position;
  logic [15:0][2:0][15:0] centre_position;
  logic [3:0][15:0][5:0]  weight;
  logic [17:0]            zone_start;
  logic                   control_restart;
  logic [1:0]             control_slot;
  logic                   control_clear;

  logic                   points_busy;
  logic [31:0]            capture_status;
  logic [15:0]            dropped_requests;
  logic [15:0]            ignored_strobes;
  logic [15:0]            discarded_bursts;

  rtb_axi_regs u_regs (
    .clk               (cfg_clk),
    .rst_n             (cfg_rst_sync_n),
    .core_reset_active (!core_rst_to_cfg_n),
    .scan_en           (scan_en),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .points_busy       (points_busy),
    .capture_status    (capture_status),
    .dropped_requests  (dropped_requests),
    .ignored_strobes   (ignored_strobes),
    .discarded_bursts  (discarded_bursts),
    .source_position   (source_position),
    .centre_position   (centre_position),
    .weight            (weight),
    .zone_start        (zone_start),
    .control_restart   (control_restart),
    .control_slot      (control_slot),
    .control_clear     (control_clear)
  );

  // point schedule
  logic                     restart_pulse;
  logic                     clear_pulse;
  logic signed [15:0]       point_x;
  logic signed [15:0]       point_y;
  logic signed [15:0]       point_z;
  logic [DISTANCE_UNITS-1:0][2:0][SLOTS-1:0] issue_slot;
  logic [SLOTS-1:0]         store_slot;
  logic [7:0]               read_phase;
  logic                     sum_first;
  logic                     sum_last;

  rtb_point_control #(
    .DISTANCE_UNITS (DISTANCE_UNITS)
  ) u_point (
    .clk              (core_clk),
    .rst_n            (point_rst_n),
    .control_rst_n    (core_rst_sync_n),
    .scan_en          (scan_en),
    .seq_x            (seq_x),
    .seq_y            (seq_y),
    .seq_z            (seq_z),
    .seq_tag          (seq_tag),
    .seq_valid        (seq_valid),
    .control_restart  (control_restart),
    .control_clear    (control_clear),
    .restart_pulse    (restart_pulse),
    .clear_pulse      (clear_pulse),
    .point_x          (point_x),
    .point_y          (point_y),
    .point_z          (point_z),
    .issue_slot       (issue_slot),
    .store_slot       (store_slot),
    .read_phase       (read_phase),
    .sum_first        (sum_first),
    .sum_last         (sum_last),
    .points_busy      (points_busy),
    .up_valid         (up_valid),
    .up_tag           (up_tag),
    .dropped_requests (dropped_requests)
  );

  // capture
  logic [7:0]        write_enable;
  logic [7:0][9:0]   write_address;
  logic [7:0][31:0]  write_data;
  logic [3:0]        slot_valid;

  rtb_capture u_capture (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .counter_rst_n    (point_rst_n),
    .adc_data         (adc_data),
    .adc_strobe       (adc_strobe),
    .restart          (restart_pulse),
    .restart_slot     (control_slot),
    .clear_counters   (clear_pulse),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .slot_valid       (slot_valid),
    .capture_status   (capture_status),
    .ignored_strobes  (ignored_strobes),
    .discarded_bursts (discarded_bursts)
  );

  // distance units
  logic [DISTANCE_UNITS-1:0][2:0][15:0] centre;
  logic [DISTANCE_UNITS-1:0][16:0]      distance;

  rtb_centre_select #(
    .DISTANCE_UNITS (DISTANCE_UNITS)
  ) u_centre (
    .clk             (core_clk),
    .issue_slot      (issue_slot),
    .source_position (source_position),
    .centre_position (centre_position),
    .centre          (centre)
  );

  for (genvar u = 0; u < DISTANCE_UNITS; u++) begin : g_unit
    logic unit_clk;

    rtb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (points_busy),
      .test_enable (scan_en),
      .gated_clk   (unit_clk)
    );

    rtb_distance_unit u_distance (
      .clk      (unit_clk),
      .point_x  (point_x),
      .point_y  (point_y),
      .point_z  (point_z),
      .centre_x (centre[u][0]),
      .centre_y (centre[u][1]),
      .centre_z (centre[u][2]),
      .distance (distance[u])
    );
  end

  // delays and bank addresses
  logic [7:0]       read_enable;
  logic [7:0][9:0]  read_address;
  logic [7:0]       term_valid;
  logic [7:0]       select_odd;
  logic [7:0][2:0]  fraction;
  logic [7:0][2:0]  read_index;

  rtb_delay #(
    .DISTANCE_UNITS (DISTANCE_UNITS)
  ) u_delay (
    .clk          (core_clk),
    .clear        (!point_rst_n),
    .scan_en      (scan_en),
    .distance     (distance),
    .store_slot   (store_slot),
    .read_phase   (read_phase),
    .zone_start   (zone_start),
    .slot_valid   (slot_valid),
    .read_enable  (read_enable),
    .read_address (read_address),
    .term_valid   (term_valid),
    .select_odd   (select_odd),
    .fraction     (fraction),
    .read_index   (read_index)
  );

  // banks and lanes
  logic              lane_clk;
  logic [7:0][18:0]  product;

  rtb_clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (points_busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [31:0]     read_data;
    logic [7:0][5:0] lane_weight;

    rtb_sample_bank u_bank (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .scan_en       (scan_en),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data)
    );

    for (genvar k = 0; k < 8; k++) begin : g_weight
      assign lane_weight[k] = weight[k % 4][b + 8 * (k / 4)];
    end

    rtb_lane u_lane (
      .clk         (lane_clk),
      .term_valid  (term_valid[b]),
      .select_odd  (select_odd[b]),
      .fraction    (fraction[b]),
      .read_index  (read_index[b]),
      .read_data   (read_data),
      .weights     (lane_weight),
      .product     (product[b])
    );
  end

  // sum and output
  rtb_sum u_sum (
    .clk       (lane_clk),
    .rst_n     (point_rst_n),
    .products  (product),
    .first     (sum_first),
    .last      (sum_last),
    .up_sample (up_sample)
  );

  // Scan chains are stitched after placement, which connects scan_in and
  // drives scan_out from the last flop of each chain.
  assign scan_out = '0;

endmodule
