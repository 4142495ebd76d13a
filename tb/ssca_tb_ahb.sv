// AHB-Lite master and response checks for the testbench

module ssca_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int WAIT_LIMIT = 64;

  int errors = 0;
  int wait_states = 0;
  bit error_first_cycle = 0;
  bit stuck = 0;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 0;
  end

  task automatic complain(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: AHB %s", $realtime, message);
  endtask

  // Inputs change and outputs are read a little after each rising edge, so that the bench never
  // races the design's flops for an edge. Outputs read then are those sampled at the next edge.
  task automatic step();
    @(posedge hclk);
    #0.1;
  endtask

  // Single transfer, started just after a rising edge of hclk
  task automatic access(input bit write, input logic [15:0] address, input logic [2:0] size,
                        input logic [31:0] write_data, output logic [31:0] read_data, output bit error);
    int cycles;

    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    cycles = 0;
    while (!hreadyout && cycles < WAIT_LIMIT) begin
      cycles++;
      step();
    end
    step();

    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = write ? write_data : 32'h0;
    wait_states = 0;
    while (!hreadyout && wait_states < WAIT_LIMIT) begin
      wait_states++;
      step();
    end
    if (wait_states >= WAIT_LIMIT) begin
      stuck = 1;
      complain($sformatf("transfer to 0x%04h never completed", address));
    end
    read_data = hrdata;
    error = hresp;
    step();
  endtask

  // ERROR takes exactly two cycles
  always @(posedge hclk) begin
    if (!hresetn) begin
      error_first_cycle <= 0;
    end else begin
      if ($isunknown({hreadyout, hresp}))
        complain("hreadyout or hresp unknown");
      if (error_first_cycle && !(hresp && hreadyout))
        complain("ERROR response without its second cycle");
      if (!error_first_cycle && hresp && hreadyout)
        complain("ERROR response without its first cycle");
      error_first_cycle <= hresp && !hreadyout;
    end
  end

endmodule
