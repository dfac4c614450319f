// ============================================================================
// tb_iso.sv  Isolation of the switched domain, four states
// ============================================================================

`timescale 1ns/1ps

module tb_iso;

  localparam logic  TEST_MODE = 1'b0;
  localparam string CHECK     = "ISO";

  // State elements are RTL registers, or flops of the final netlists
`ifdef ISO_NETLIST
  localparam string STATE = "flop";
`else
  localparam string STATE = "register";
`endif

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  `include "dut.svh"
  `include "clocks.svh"

  // Always-on state, partition outputs and clamps, made by run.sh
  `include "iso_design.svh"

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------

  int errors = 0;

  `include "apb.svh"

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b1, address, data, rdata, slverr);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic slverr;
    apb_transfer(1'b0, address, 32'h0, data, slverr);
  endtask

  task automatic wait_rail_status(input logic [31:0] mask, input logic [31:0] wanted);
    logic [31:0] data;
    int          attempts;
    attempts = 0;
    do begin
      reg_read(12'h064, data);
      attempts++;
    end while ((data & mask) !== wanted && attempts < 100);
    if ((data & mask) !== wanted) begin
      errors++;
      $display("ISO FAIL: RAIL_STATUS reads 0x%08h, waiting for 0x%08h", data, wanted);
    end
  endtask

  // --------------------------------------------------------------------------
  // Live traffic
  // --------------------------------------------------------------------------

  logic [63:0] coef_words   [256];
  logic [55:0] sample_words [600];

  // Open-loop case samples, one every four cycles, repeated
  initial begin
    $readmemh("tests/cases/coef_bank.hex", coef_words);
    $readmemh("tests/cases/live_open_in.hex", sample_words);
    wait (rst_n);
    forever
      for (int index = 0; index < 600; index++) begin
        @(posedge clk);
        in_valid <= 1'b1;
        in_i     <= sample_words[index][23:12];
        in_q     <= sample_words[index][11:0];
        @(posedge clk);
        in_valid <= 1'b0;
        repeat (2) @(posedge clk);
      end
  end

  // --------------------------------------------------------------------------
  // Unknown checks
  // --------------------------------------------------------------------------

  bit known_before [FLOP_COUNT];
  bit reported     [FLOP_COUNT];
  bit checking        = 1'b0;
  int flop_failures   = 0;
  int output_failures = 0;

  function automatic logic [93:0] output_ports();
    return {out_i, out_q, out_valid, out_strobe, apb_prdata, apb_pready, apb_pslverr,
            test_scan_out, test_bist_done, test_bist_fail, rail_off_ok, rail_lock};
  endfunction

  logic [93:0] outputs_known;

  always @(negedge clk)
    if (checking) begin
      sample_flops();
      for (int index = 0; index < FLOP_COUNT; index++)
        if (known_before[index] && flop_unknown[index] && !reported[index]) begin
          reported[index] = 1'b1;
          flop_failures++;
          if (flop_failures <= 20)
            $display("ISO FAIL: always-on %s %s unknown at %0t", STATE, flop_names[index], $time);
        end
      if ($isunknown(output_ports() & outputs_known)) begin
        output_failures++;
        if (output_failures <= 5)
          $display("ISO FAIL: output port unknown at %0t: %b", $time, output_ports());
      end
    end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    int          excluded;

    // Reset, domain up, live path on bank B with the open-loop set
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (20) @(posedge apb_pclk);
    wait_rail_status(32'h0000_0008, 32'h0000_0008);
    for (int order = 0; order < 4; order++) begin
      reg_write(12'h080, {20'h0, 4'd1, 8'(5 * 4 + order)});
      reg_write(12'h084, coef_words[5 * 4 + order][31:0]);
      reg_write(12'h088, coef_words[5 * 4 + order][63:32]);
      reg_write(12'h08C, 32'h1);
    end
    reg_write(12'h004, 32'h0000_0002);
    reg_write(12'h010, 32'd5);
    reg_write(12'h014, 32'h025E_B852);
    reg_write(12'h018, 32'h0000_C392);
    reg_write(12'h01C, 32'h0001_2345);
    reg_write(12'h004, 32'h0000_000F);
    repeat (3000) @(posedge clk);

    // Power-down sequence; the chip cuts VDD_SW after off_ok
    reg_write(12'h060, 32'h1);
    wait (rail_off_ok === 1'b1);
    repeat (20) @(posedge clk);
    rail_pwr_good = 1'b0;
    wait_rail_status(32'h0000_003F, 32'h0000_0000);

    // Only what was known with the domain merely off is judged
    @(negedge clk);
    sample_flops();
    excluded = 0;
    for (int index = 0; index < FLOP_COUNT; index++) begin
      known_before[index] = !flop_unknown[index];
      excluded += flop_unknown[index];
      if (flop_unknown[index])
        $display("ISO: %s is unknown already and is not judged", flop_names[index]);
    end
    for (int bit_index = 0; bit_index < 94; bit_index++)
      outputs_known[bit_index] = !$isunknown(output_ports()[bit_index]);
    $display("ISO: %0d always-on %ss, %0d of them unknown before the partition is",
             FLOP_COUNT, STATE, excluded);
    $display("ISO: %0d of 94 output port bits known before the partition is unknown",
             $countones(outputs_known));

    force_partition_outputs_unknown();
`ifdef ISO_CLAMPS_OPEN
    force_clamps_open();
    $display("ISO: clamps forced open");
`endif
    checking = 1'b1;

    // Register traffic, refused partition commands and a BIST run
    for (int round = 0; round < 4; round++) begin
      for (int address = 0; address < 12'h098; address += 4)
        reg_read(12'(address), data);
      reg_write(12'h080, {20'h0, 4'd2, 8'd3});
      reg_write(12'h08C, 32'h2);
      reg_write(12'h030, 32'd4);
      reg_write(12'h040, 32'h1);
      reg_write(12'h05C, 32'h1);
    end
    reg_write(12'h070, 32'h1);
    repeat (3000) @(posedge clk);
    for (int address = 0; address < 12'h098; address += 4)
      reg_read(12'(address), data);
    repeat (1000) @(posedge clk);
    checking = 1'b0;

    if (errors == 0 && flop_failures == 0 && output_failures == 0)
      $display("ISO PASS: no always-on %s or output port became unknown", STATE);
    else
      $error("ISO FAIL: %0d %ss and %0d output samples became unknown, %0d other errors",
             flop_failures, STATE, output_failures, errors);
    $finish;
  end

endmodule
