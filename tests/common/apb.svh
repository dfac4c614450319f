// ============================================================================
// apb.svh  APB transfer task for the four-state benches
// ============================================================================

// The bench declares CHECK, the prefix of its messages, and its error count
// errors before the include.

  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] rdata,
                              output logic slverr);
    int waits;
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 400);
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("%s FAIL: APB transfer to 0x%03h never completed", CHECK, address);
    end
  endtask
