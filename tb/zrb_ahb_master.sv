module zrb_ahb_master
  import zrb_bench_pkg::*;
(
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        armed,

  output logic        ahb_hsel,
  output logic [31:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic        ahb_hmastlock,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // a data phase is open from the edge that took the address until the edge that completes it
  bit data_phase = 1'b0;
  longint transfers = 0;
  int wait_limit = 200;

  // the interconnect shows this subordinate's hreadyout only during its own data phase
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
  end

  // a subordinate with no transfer selected keeps hreadyout high through its reset
  always @(posedge clk_fab) begin
    if (armed && !rst_fab_n && !data_phase && !ahb_hreadyout) bench_error("ahb_hreadyout low during rst_fab_n with no transfer selected");
  end

  // one single transfer, started by the caller just after a clk_fab edge
  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] write_data, input logic [2:0] size,
                        output logic [31:0] read_data, output bit error);
    int waited;
    bit error_first;
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'($urandom_range(7));
    ahb_hprot = 4'($urandom_range(15));
    ahb_hmastlock = 1'($urandom_range(1));
    waited = 0;
    do begin
      @(posedge clk_fab);
      waited++;
      if (waited > wait_limit) begin
        bench_error($sformatf("AHB address phase at 0x%08x not taken", address));
        break;
      end
    end while (!ahb_hready);
    data_phase = 1'b1;
    #(0.3ns);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr = $urandom();
    ahb_hwrite = 1'($urandom_range(1));
    ahb_hwdata = write ? write_data : $urandom();

    // wait states, then OKAY or the two-cycle ERROR
    error_first = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_fab);
      waited++;
      if (ahb_hreadyout) begin
        if (ahb_hresp && !error_first) bench_error($sformatf("AHB 0x%08x: ERROR without its first cycle", address));
        if (!ahb_hresp && error_first) bench_error($sformatf("AHB 0x%08x: ERROR response cut to one cycle", address));
        read_data = ahb_hrdata;
        error = ahb_hresp;
        break;
      end
      if (error_first) bench_error($sformatf("AHB 0x%08x: ERROR response longer than two cycles", address));
      error_first = ahb_hresp;
      if (waited > wait_limit) begin
        bench_error($sformatf("AHB data phase at 0x%08x never completes", address));
        read_data = '0;
        error = 1'b1;
        break;
      end
    end
    data_phase = 1'b0;
    transfers++;
    #(0.3ns);
    ahb_hwdata = $urandom();
  endtask

endmodule
