// AXI4-Lite register slave on cfg_clk. Each channel raises its ready one cycle
// after it samples the valids, and the access takes effect at the handshake
// edge, where a refused write changes nothing but REFUSED_WRITES. Every
// configuration register is loaded through its own clock gate enabled by its
// write strobe, and core status and counters are read straight from core_clk.
//
// The core reset as synchronized into cfg_clk asserts at any time. The
// response register of a write (s_axi_bresp) and of a read (s_axi_rresp) are
// the only registers that take it: the CONTROL pulses, REFUSED_WRITES and the
// read data follow the response register's settled value in the next cycle.
module rtb_axi_regs (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_reset_active,  // asserts at any time
  input  logic                       scan_en,
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [11:0]                s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  input  logic                       points_busy,  // changes at core_clk edges only
  input  logic [31:0]                capture_status,
  input  logic [15:0]                dropped_requests,
  input  logic [15:0]                ignored_strobes,
  input  logic [15:0]                discarded_bursts,
  output logic [3:0][2:0][15:0]      source_position,
  output logic [15:0][2:0][15:0]     centre_position,
  output logic [3:0][15:0][5:0]      weight,
  output logic [17:0]                zone_start,
  output logic                       control_restart,
  output logic [1:0]                 control_slot,
  output logic                       control_clear
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] DROPPED_WORD = 10'h003;
  localparam logic [9:0] IGNORED_WORD = 10'h004;
  localparam logic [9:0] DISCARDED_WORD = 10'h005;
  localparam logic [9:0] REFUSED_WORD = 10'h006;
  localparam logic [9:0] ZONE_WORD = 10'h007;
  localparam logic [9:0] SOURCE_WORD = 10'h010;
  localparam logic [9:0] CENTRE_WORD = 10'h040;
  localparam logic [9:0] WEIGHT_WORD = 10'h080;

  // ID: the upper 28 bits are the constant below, the low four the metal
  // revision cells of rtb_revision
  localparam logic [27:0] ID_UPPER = 28'h4A52_000;

  logic                    write_ready;
  logic                    write_done;
  logic [9:0]              write_word;
  logic                    write_full;
  logic                    write_control;
  logic                    write_zone;
  logic                    write_source;
  logic                    write_centre;
  logic                    write_weight;
  logic                    write_config;
  logic                    config_accepted;
  logic                    control_write;
  logic                    write_accepted;
  logic                    write_go;
  logic                    write_responded;
  logic                    restart_request;
  logic                    clear_request;
  logic                    control_accepted;

  logic                    zone_strobe;
  logic [31:0]             source_read [12];
  logic [31:0]             centre_read [48];
  logic [31:0]             weight_read [64];

  logic                    read_done;
  logic [9:0]              read_word;
  logic [31:0]             read_value;
  logic                    read_error;

  logic [15:0]             refused_writes;
  logic [15:0]             refused_next;
  logic [31:0]             read_data;

  // write handshake
  assign write_done = write_ready && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_responded <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !write_ready;
      write_responded <= write_done;
      if (write_done) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // The write decision. For a CONTROL write it reads the core reset, and this
  // is the one register that does: the CONTROL pulses and REFUSED_WRITES follow
  // its output in the next cycle. It is cleared at a cfg_clk edge, not by the
  // cfg reset's assertion, so that the pulses to core_clk change only at edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bresp <= OKAY;
    end else if (write_done) begin
      s_axi_bresp <= write_accepted ? OKAY : SLVERR;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  // write decode
  assign write_word = s_axi_awaddr[11:2];
  assign write_full = s_axi_wstrb == 4'b1111;
  assign write_control = write_word == CONTROL_WORD;
  assign write_zone = write_word == ZONE_WORD;
  assign write_source = write_word[9:4] == SOURCE_WORD[9:4] && write_word[1:0] != 2'd3;
  assign write_centre = write_word[9:6] == CENTRE_WORD[9:6] && write_word[1:0] != 2'd3;
  assign write_weight = write_word[9:6] == WEIGHT_WORD[9:6];
  assign write_config = write_zone || write_source || write_centre || write_weight;

  // A configuration write reads points_busy, which changes at core_clk edges
  // only, and takes effect at the handshake edge.
  assign config_accepted = write_full && write_config && !points_busy;
  assign control_write = write_full && write_control;
  assign write_accepted = config_accepted || (control_write && !core_reset_active);
  assign write_go = write_done && config_accepted;

  // configuration registers
  logic zone_clk;

  assign zone_strobe = write_go && write_zone;

  rtb_clock_gate u_zone_gate (
    .clk         (clk),
    .enable      (zone_strobe),
    .test_enable (scan_en),
    .gated_clk   (zone_clk)
  );

  always_ff @(posedge zone_clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_start <= 18'd0;
    end else begin
      zone_start <= s_axi_wdata[17:0];
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_source
    for (genvar a = 0; a < 3; a++) begin : g_axis
      logic        strobe;
      logic        register_clk;
      logic [15:0] value;

      assign strobe = write_go && write_word == SOURCE_WORD + 10'(4 * e + a);

      rtb_clock_gate u_gate (
        .clk         (clk),
        .enable      (strobe),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
      );

      always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 16'd0;
        end else begin
          value <= s_axi_wdata[15:0];
        end
      end

      assign source_position[e][a] = value;
      assign source_read[3 * e + a] = {16'd0, value};
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_centre
    for (genvar a = 0; a < 3; a++) begin : g_axis
      logic        strobe;
      logic        register_clk;
      logic [15:0] value;

      assign strobe = write_go && write_word == CENTRE_WORD + 10'(4 * c + a);

      rtb_clock_gate u_gate (
        .clk         (clk),
        .enable      (strobe),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
      );

      always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 16'd0;
        end else begin
          value <= s_axi_wdata[15:0];
        end
      end

      assign centre_position[c][a] = value;
      assign centre_read[3 * c + a] = {16'd0, value};
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_weight
    for (genvar c = 0; c < 16; c++) begin : g_channel
      logic       strobe;
      logic       register_clk;
      logic [5:0] value;

      assign strobe = write_go && write_word == WEIGHT_WORD + 10'(16 * e + c);

      rtb_clock_gate u_gate (
        .clk         (clk),
        .enable      (strobe),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
      );

      always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 6'd0;
        end else begin
          value <= s_axi_wdata[5:0];
        end
      end

      assign weight[e][c] = value;
      assign weight_read[16 * e + c] = {26'd0, value};
    end
  end

  // control pulses
  // A request is registered at the handshake of every whole-word CONTROL write
  // and reaches core_clk only if the response register accepted the write, so
  // the capture, at the first core_clk edge after the handshake, acts on the
  // decision that the response gives. control_slot holds the slot of the last
  // CONTROL write with RESTART, and the capture reads it only with
  // control_restart. They are cleared at a cfg_clk edge, never by the reset's
  // assertion: they feed the capture on core_clk, which a cfg reset does not
  // reset, so they change only at clock edges, and a CONTROL write whose
  // handshake completed before a cfg reset is still carried out. The requests
  // clear themselves one cycle after the handshake in any case.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_request <= 1'b0;
      clear_request <= 1'b0;
      control_slot <= 2'd0;
    end else begin
      restart_request <= write_done && control_write && s_axi_wdata[4];
      clear_request <= write_done && control_write && s_axi_wdata[8];
      if (write_done && control_write && s_axi_wdata[4]) begin
        control_slot <= s_axi_wdata[1:0];
      end
    end
  end

  assign control_accepted = s_axi_bresp == OKAY;
  assign control_restart = restart_request && control_accepted;
  assign control_clear = clear_request && control_accepted;

  // refused writes
  // A write is counted, or an accepted CLEAR takes effect, at the cfg_clk edge
  // after its handshake, from the response register. A read at that edge reads
  // refused_next, so it sees the write as a read one edge later would.
  always_comb begin
    refused_next = refused_writes;
    if (control_clear) begin
      refused_next = 16'd0;
    end else if (write_responded && s_axi_bresp == SLVERR && refused_writes != 16'hffff) begin
      refused_next = refused_writes + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_writes <= 16'd0;
    end else begin
      refused_writes <= refused_next;
    end
  end

  // read handshake
  assign read_done = s_axi_arready && s_axi_arvalid;

  // s_axi_rresp is the read decision. For a status or core counter read it
  // reads the core reset, and it is the one register that does: the read data
  // pass only when it is OKAY.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      s_axi_arready <= s_axi_arvalid && !s_axi_rvalid && !s_axi_arready;
      if (read_done) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= read_error ? SLVERR : OKAY;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= read_value;
    end
  end

  assign s_axi_rdata = s_axi_rresp == OKAY ? read_data : 32'd0;

  // metal revision, the low four bits of ID
  logic [3:0] metal_revision;

  rtb_revision u_revision (.revision(metal_revision));

  // read multiplexer
  assign read_word = s_axi_araddr[11:2];

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;

    case (read_word)
      ID_WORD: read_value = {ID_UPPER, metal_revision};
      CONTROL_WORD: read_value = 32'd0;
      STATUS_WORD: read_value = capture_status;
      DROPPED_WORD: read_value = {16'd0, dropped_requests};
      IGNORED_WORD: read_value = {16'd0, ignored_strobes};
      DISCARDED_WORD: read_value = {16'd0, discarded_bursts};
      REFUSED_WORD: read_value = {16'd0, refused_next};
      ZONE_WORD: read_value = {14'd0, zone_start};
      default: read_error = 1'b1;
    endcase

    for (int e = 0; e < 4; e++) begin
      for (int a = 0; a < 3; a++) begin
        if (read_word == SOURCE_WORD + 10'(4 * e + a)) begin
          read_value = source_read[3 * e + a];
          read_error = 1'b0;
        end
      end
    end
    for (int c = 0; c < 16; c++) begin
      for (int a = 0; a < 3; a++) begin
        if (read_word == CENTRE_WORD + 10'(4 * c + a)) begin
          read_value = centre_read[3 * c + a];
          read_error = 1'b0;
        end
      end
    end
    for (int e = 0; e < 4; e++) begin
      for (int c = 0; c < 16; c++) begin
        if (read_word == WEIGHT_WORD + 10'(16 * e + c)) begin
          read_value = weight_read[16 * e + c];
          read_error = 1'b0;
        end
      end
    end

    // core registers during a core reset
    if (core_reset_active && read_word >= STATUS_WORD && read_word <= DISCARDED_WORD) begin
      read_error = 1'b1;
    end
  end

endmodule
