// Ports of cadc_top and the design under test, shared by the benches

logic [511:0] col_cmp;
logic [9:0]   ramp_code;
logic [1:0]   cmp_az;
logic         cmp_en;
logic [31:0]  st_data;
logic         st_valid;
logic         st_first;
logic         st_last;
logic         st_ready;
logic         st_clk;
logic         reg_req;
logic         reg_we;
logic [7:0]   reg_addr;
logic [15:0]  reg_wdata;
logic         reg_ack;
logic [15:0]  reg_rdata;
logic         line_start;
logic         rst_n;
logic         ref_clk;
logic         scan_clk;
logic         test_mode;
logic         scan_en;
logic [3:0]   scan_in;
logic [3:0]   scan_out;

cadc_top dut (.*);

// Functional inputs idle, with st_ready as given
task automatic idle_inputs(input logic ready);
  col_cmp = '0;
  st_ready = ready;
  reg_req = 1'b0;
  reg_we = 1'b0;
  reg_addr = '0;
  reg_wdata = '0;
  line_start = 1'b0;
endtask
