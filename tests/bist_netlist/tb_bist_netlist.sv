// ============================================================================
// tb_bist_netlist.sv  March C- on the final netlists
// ============================================================================

`timescale 1ns/1ps

// Behavioural arrays of the two macros that take planted faults
`define COEF_A_MODEL dut.\u_coef_bank.g_bank[0].u_sram.g_macro.u_macro .i_SRAM_1P_behavioral_bm_bist
`define COEF_B_MODEL dut.\u_coef_bank.g_bank[1].u_sram.g_macro.u_macro .i_SRAM_1P_behavioral_bm_bist
`define SNAP_0_MODEL dut.u_sweep.\u_snapshot.g_snap[0].u_sram.g_macro.u_macro .i_SRAM_1P_behavioral_bm_bist

module tb_bist_netlist;

  import acq_pkg::*;

  localparam logic  TEST_MODE        = 1'b0;
  localparam string CHECK            = "BIST";
  localparam int    RUN_LIMIT_CYCLES = 20000;

  // Planted cells, stuck at 1
  localparam int COEF_A_ADDRESS = 101;
  localparam int COEF_A_BIT     = 37;
  localparam int SNAP_0_ADDRESS = 100;
  localparam int SNAP_0_BIT     = 20;
  localparam int COEF_B_ADDRESS = 7;
  localparam int COEF_B_BIT     = 3;

  // Element of March C- whose first read meets a cell stuck at 1 (r0)
  localparam int STUCK_ONE_ELEMENT = 1;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  `include "dut.svh"
  `include "clocks.svh"

  // --------------------------------------------------------------------------
  // Planted faults
  // --------------------------------------------------------------------------

  // A stuck cell is set back to 1 shortly after every edge of its macro's
  // clock, so a write of 0 never survives to the next read.
  bit coef_a_stuck = 1'b0;
  bit coef_b_stuck = 1'b0;
  bit snap_0_stuck = 1'b0;

  always @(posedge `COEF_A_MODEL.CLK_MUX)
    if (coef_a_stuck) begin
      #0.5;
      `COEF_A_MODEL.memory[COEF_A_ADDRESS][COEF_A_BIT] = 1'b1;
    end

  always @(posedge `COEF_B_MODEL.CLK_MUX)
    if (coef_b_stuck) begin
      #0.5;
      `COEF_B_MODEL.memory[COEF_B_ADDRESS][COEF_B_BIT] = 1'b1;
    end

  always @(posedge `SNAP_0_MODEL.CLK_MUX)
    if (snap_0_stuck) begin
      #0.5;
      `SNAP_0_MODEL.memory[SNAP_0_ADDRESS][SNAP_0_BIT] = 1'b1;
    end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------

  int errors = 0;

  `include "apb.svh"

  // --------------------------------------------------------------------------
  // One run
  // --------------------------------------------------------------------------

  // Reset, wait for the switched domain, start from the pin, wait for done,
  // then compare the pins and the BIST registers with the expected result.
  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic slverr;
    apb_transfer(1'b0, address, 32'h0, data, slverr);
    if (slverr !== 1'b0) begin
      errors++;
      $display("BIST FAIL: APB read of 0x%03h ended with pslverr %b", address, slverr);
    end
  endtask

  task automatic bist_run(input string label, input logic [9:0] fail_map,
                          input int first_macro, input int first_address);
    logic [31:0] status;
    logic [31:0] map;
    logic [31:0] first;
    logic [31:0] rail;
    int          cycles;
    int          attempts;
    int          run_errors;
    int          refused;
    bit          want_fail;
    logic        slverr;

    run_errors = errors;
    want_fail  = fail_map != '0;

    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (8) @(posedge clk);
    rst_n       <= 1'b1;
    apb_presetn <= 1'b1;

    // Polls that meet the core-in-reset flag end with PSLVERR and only wait
    attempts = 0;
    refused  = 0;
    do begin
      apb_transfer(1'b0, REG_RAIL_STATUS, 32'h0, rail, slverr);
      attempts++;
      if (slverr !== 1'b0) begin
        refused++;
        rail = '0;
      end
    end while (rail[3] !== 1'b1 && attempts < 100);
    if (rail[3] !== 1'b1) begin
      errors++;
      $display("BIST FAIL: %s: switched domain not ready, RAIL_STATUS 0x%08h", label, rail);
    end

    @(posedge clk);
    test_bist_start <= 1'b1;
    repeat (4) @(posedge clk);
    test_bist_start <= 1'b0;
    cycles = 4;
    while (test_bist_done !== 1'b1 && cycles < RUN_LIMIT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (test_bist_done !== 1'b1) begin
      errors++;
      $display("BIST FAIL: %s: test_bist_done is %b after %0d cycles", label, test_bist_done, cycles);
      return;
    end
    repeat (2) @(posedge clk);

    register_read(REG_BIST_STATUS, status);
    register_read(REG_BIST_MAP, map);
    register_read(REG_BIST_FIRST, first);
    $display("BIST %s: ready after %0d polls (%0d refused), done after %0d cycles, test_bist_fail %b",
             label, attempts, refused, cycles, test_bist_fail);
    $display("BIST %s: BIST_STATUS 0x%08h, BIST_MAP 0x%08h, BIST_FIRST 0x%08h (macro %0d, address %0d, element %0d)",
             label, status, map, first, first[3:0], first[15:8], first[18:16]);
    $display("FIGURE bist_cycles_%s %0d", label, cycles);

    if (test_bist_fail !== want_fail) begin
      errors++;
      $display("BIST FAIL: %s: test_bist_fail is %b, expected %b", label, test_bist_fail, want_fail);
    end
    if (status[1] !== 1'b1 || status[2] !== want_fail || status[3] !== want_fail) begin
      errors++;
      $display("BIST FAIL: %s: BIST_STATUS done, fail and first-valid are %b%b%b, expected 1%b%b",
               label, status[1], status[2], status[3], want_fail, want_fail);
    end
    if (map[9:0] !== fail_map) begin
      errors++;
      $display("BIST FAIL: %s: fail bitmap 0x%03h, expected 0x%03h", label, map[9:0], fail_map);
    end
    if (map[25:16] !== 10'h0) begin
      errors++;
      $display("BIST FAIL: %s: not-tested bitmap 0x%03h, expected 0", label, map[25:16]);
    end
    if (want_fail && (first[3:0] !== first_macro[3:0] || first[15:8] !== first_address[7:0]
                      || first[18:16] !== STUCK_ONE_ELEMENT[2:0])) begin
      errors++;
      $display("BIST FAIL: %s: first fail at macro %0d, address %0d, element %0d, expected %0d, %0d, %0d",
               label, first[3:0], first[15:8], first[18:16], first_macro, first_address,
               STUCK_ONE_ELEMENT);
    end
    if (errors == run_errors)
      $display("BIST %s: as expected", label);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
`ifdef BIST_FAULT_IN_CLEAN_RUN
    coef_b_stuck = 1'b1;
`endif
    bist_run("clean", 10'h000, 0, 0);
    coef_b_stuck = 1'b0;

    coef_a_stuck = 1'b1;
    bist_run("coef_a", 10'h001 << MEM_COEF_A, MEM_COEF_A, COEF_A_ADDRESS);
    coef_a_stuck = 1'b0;

    snap_0_stuck = 1'b1;
    bist_run("snap_0", 10'h001 << mem_snap(0), mem_snap(0), SNAP_0_ADDRESS);

    // The partition's fault, one address lower, must be the first reported
    coef_a_stuck = 1'b1;
    bist_run("both", (10'h001 << MEM_COEF_A) | (10'h001 << mem_snap(0)), mem_snap(0), SNAP_0_ADDRESS);
    coef_a_stuck = 1'b0;
    snap_0_stuck = 1'b0;

    if (errors == 0)
      $display("BIST PASS: four runs on ten macros");
    else
      $error("BIST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
