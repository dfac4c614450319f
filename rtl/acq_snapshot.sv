// ============================================================================
// acq_snapshot.sv  Snapshot capture and lockstep replay
// ============================================================================

module acq_snapshot
  import acq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 scan_en,

  input  logic                                 cap_start,
  input  logic                                 cap_stop,
  input  logic                                 cap_valid,
  input  logic [SAMPLE_WIDTH-1:0]              cap_i,
  input  logic [SAMPLE_WIDTH-1:0]              cap_q,
  output logic                                 capturing,
  output logic                                 captured,

  input  logic                                 replay_start,
  input  logic                                 replay_stop,
  output logic                                 replaying,
  output logic                                 sample_valid,
  output logic [SAMPLE_WIDTH-1:0]              sample_i,
  output logic [SAMPLE_WIDTH-1:0]              sample_q,
  output logic [$clog2(CAPTURE_SAMPLES)-1:0]   sample_index,

  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [1:0]                           reg_snap,
  input  logic [MEM_ADDR_WIDTH-1:0]            reg_addr,
  input  logic [SNAP_WIDTH-1:0]                reg_wdata,
  output logic [SNAP_MACROS-1:0][SNAP_WIDTH-1:0] reg_rdata,

  input  logic                                 bist_en,
  input  logic                                 bist_men,
  input  logic                                 bist_wen,
  input  logic                                 bist_ren,
  input  logic [MEM_ADDR_WIDTH-1:0]            bist_addr,
  input  logic                                 bist_data,
  input  logic                                 bist_cmp,
  output logic [SNAP_MACROS-1:0]               bist_fail
);

  localparam int INDEX_WIDTH = $clog2(CAPTURE_SAMPLES);
  localparam int HALF_WIDTH  = SNAP_WIDTH / 2;

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // Sample s goes to macro s / 512, word (s % 512) / 2, half s % 2. The even
  // sample waits in a holding register until its odd partner arrives.
  logic [INDEX_WIDTH-1:0] write_index;
  logic [HALF_WIDTH-1:0]  write_hold;
  logic                   capture_accept;
  logic                   capture_word;
  logic                   index_enable;
  logic                   index_clk;

  assign capture_accept = cap_valid & ~cap_stop & (capturing | cap_start);
  assign capture_word   = capture_accept & (cap_start ? 1'b0 : write_index[0]);
  assign index_enable   = (cap_start & ~cap_stop) | capture_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      captured  <= 1'b0;
    end else if (cap_stop) begin
      capturing <= 1'b0;
    end else if (cap_start) begin
      capturing <= 1'b1;
      captured  <= 1'b0;
    end else if (capture_accept) begin
      if (write_index == INDEX_WIDTH'(CAPTURE_SAMPLES - 1)) begin
        capturing <= 1'b0;
        captured  <= 1'b1;
      end
    end
  end

  logic hold_clk;

  acq_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (capture_accept & ~capture_word),
    .scan_en   (scan_en),
    .clk_gated (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_hold <= {cap_q, cap_i};
  end

  // --------------------------------------------------------------------------
  // Replay
  // --------------------------------------------------------------------------

  // One word is read every eight cycles and its two samples leave four
  // cycles apart. The read register holds the word until the next read.
  logic [2:0]             replay_tick;
  logic [INDEX_WIDTH-2:0] read_word;
  logic                   replay_read;
  logic                   replay_even;
  logic                   replay_odd;
  logic                   word_enable;
  logic                   word_clk;

  assign replay_read = replaying & (replay_tick == 3'd0);
  assign replay_even = replaying & (replay_tick == 3'd3);
  assign replay_odd  = replaying & (replay_tick == 3'd7);
  assign word_enable = ~replay_stop & (replay_start | replay_odd);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replaying   <= 1'b0;
      replay_tick <= '0;
    end else if (replay_stop) begin
      replaying <= 1'b0;
    end else if (replay_start) begin
      replaying   <= 1'b1;
      replay_tick <= '0;
    end else if (replaying) begin
      replay_tick <= replay_tick + 1'b1;
      if (replay_odd) begin
        if (&read_word) begin
          replaying <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro requests
  // --------------------------------------------------------------------------

  logic [SNAP_MACROS-1:0]    macro_men;
  logic                      macro_wen;
  logic                      macro_ren;
  logic [MEM_ADDR_WIDTH-1:0] macro_addr;
  logic [SNAP_WIDTH-1:0]     macro_din;

  // Capture writes come first, the replay next and the register port last.
  // The partition refuses register accesses while either runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= '0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
    end else if (capture_word) begin
      macro_men <= SNAP_MACROS'(1) << write_index[INDEX_WIDTH-1:INDEX_WIDTH-2];
      macro_wen <= 1'b1;
      macro_ren <= 1'b0;
    end else if (replay_read) begin
      macro_men <= SNAP_MACROS'(1) << read_word[INDEX_WIDTH-2:INDEX_WIDTH-3];
      macro_wen <= 1'b0;
      macro_ren <= 1'b1;
    end else if (reg_req) begin
      macro_men <= SNAP_MACROS'(1) << reg_snap;
      macro_wen <= reg_write;
      macro_ren <= ~reg_write;
    end else begin
      macro_men <= '0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
    end
  end

  logic addr_clk;

  acq_clock_gate u_addr_gate (
    .clk       (clk),
    .enable    (capture_word | replay_read | reg_req),
    .scan_en   (scan_en),
    .clk_gated (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (capture_word) begin
      macro_addr <= write_index[INDEX_WIDTH-3:1];
    end else if (replay_read) begin
      macro_addr <= read_word[MEM_ADDR_WIDTH-1:0];
    end else begin
      macro_addr <= reg_addr;
    end
  end

  logic din_enable;
  logic din_clk;

  assign din_enable = capture_word | (reg_req & ~replay_read);

  acq_clock_gate u_din_gate (
    .clk       (clk),
    .enable    (din_enable),
    .scan_en   (scan_en),
    .clk_gated (din_clk)
  );

  always_ff @(posedge din_clk) begin
    macro_din <= capture_word ? {cap_q, cap_i, write_hold} : reg_wdata;
  end

  // --------------------------------------------------------------------------
  // Write index and read word
  // --------------------------------------------------------------------------

  acq_clock_gate u_index_gate (
    .clk       (clk),
    .enable    (index_enable),
    .scan_en   (scan_en),
    .clk_gated (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (cap_start) begin
      write_index <= cap_valid ? INDEX_WIDTH'(1) : '0;
    end else begin
      write_index <= write_index + 1'b1;
    end
  end

  acq_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .clk_gated (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (replay_start) begin
      read_word <= '0;
    end else begin
      read_word <= read_word + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  for (genvar snap = 0; snap < SNAP_MACROS; snap++) begin : g_snap
    acq_sram #(
      .WIDTH (48)
    ) u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .men       (macro_men[snap]),
      .wen       (macro_wen),
      .ren       (macro_ren),
      .addr      (macro_addr),
      .din       (macro_din),
      .rdata     (reg_rdata[snap]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_cmp  (bist_cmp),
      .bist_fail (bist_fail[snap])
    );
  end

  // --------------------------------------------------------------------------
  // Replay output
  // --------------------------------------------------------------------------

  logic [SNAP_WIDTH-1:0] read_data;
  logic [HALF_WIDTH-1:0] read_half;

  assign read_data = reg_rdata[read_word[INDEX_WIDTH-2:INDEX_WIDTH-3]];
  assign read_half = replay_odd ? read_data[SNAP_WIDTH-1:HALF_WIDTH] : read_data[HALF_WIDTH-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= (replay_even | replay_odd) & ~replay_stop;
    end
  end

  logic sample_clk;

  acq_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (replay_even | replay_odd),
    .scan_en   (scan_en),
    .clk_gated (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i     <= read_half[SAMPLE_WIDTH-1:0];
    sample_q     <= read_half[HALF_WIDTH-1:SAMPLE_WIDTH];
    sample_index <= {read_word, replay_odd};
  end

endmodule
