// Output trace of the top
`timescale 1ns/1ps

module output_trace (
  input logic         clk_core,
  input logic         clk_reg,
`define TRACE_CORE_PORTS(n) \
  input logic         core``n``_req_ready, \
  input logic         core``n``_rsp_valid, \
  input logic [63:0]  core``n``_rsp_data, \
  input logic [5:0]   core``n``_rsp_tag, \
  input logic         core``n``_rsp_error,
  `TRACE_CORE_PORTS(0)
  `TRACE_CORE_PORTS(1)
  `TRACE_CORE_PORTS(2)
  `TRACE_CORE_PORTS(3)
  `TRACE_CORE_PORTS(4)
  `TRACE_CORE_PORTS(5)
  `TRACE_CORE_PORTS(6)
  `TRACE_CORE_PORTS(7)
`undef TRACE_CORE_PORTS
  input logic [4:0]   axi_awid,
  input logic [33:0]  axi_awaddr,
  input logic [7:0]   axi_awlen,
  input logic [2:0]   axi_awsize,
  input logic [1:0]   axi_awburst,
  input logic [3:0]   axi_awcache,
  input logic [2:0]   axi_awprot,
  input logic         axi_awvalid,
  input logic [255:0] axi_wdata,
  input logic [31:0]  axi_wstrb,
  input logic         axi_wlast,
  input logic         axi_wvalid,
  input logic         axi_bready,
  input logic [4:0]   axi_arid,
  input logic [33:0]  axi_araddr,
  input logic [7:0]   axi_arlen,
  input logic [2:0]   axi_arsize,
  input logic [1:0]   axi_arburst,
  input logic [3:0]   axi_arcache,
  input logic [2:0]   axi_arprot,
  input logic         axi_arvalid,
  input logic         axi_rready,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata,
  input logic [16:0]  scan_out
);

  // A line is written at the first edge and then only when some output has
  // changed, so a cycle without a line holds the values of the line above.
  int core_file = 0;
  int reg_file = 0;
  longint core_cycle = 0;
  longint reg_cycle = 0;
  string core_last = "";
  string core_format = "%h";
  string reg_last = "";

  // Open both files and name the fields
  initial begin
    string path;
    if ($value$plusargs("trace=%s", path)) begin
      core_file = $fopen({path, ".core"}, "w");
      reg_file = $fopen({path, ".reg"}, "w");
      if (core_file == 0 || reg_file == 0) $fatal(1, "output trace: cannot open %s.core or %s.reg", path, path);
      $fwrite(core_file, "fields clk_core");
      for (int core = 0; core < 8; core++)
        $fwrite(core_file, " core%0d_req_ready:1 core%0d_rsp_valid:1 core%0d_rsp_data:64 core%0d_rsp_tag:6 core%0d_rsp_error:1",
                core, core, core, core, core);
      $fdisplay(core_file, " axi_awid:5 axi_awaddr:34 axi_awlen:8 axi_awsize:3 axi_awburst:2 axi_awcache:4 axi_awprot:3",
                " axi_awvalid:1 axi_wdata:256 axi_wstrb:32 axi_wlast:1 axi_wvalid:1 axi_bready:1 axi_arid:5 axi_araddr:34",
                " axi_arlen:8 axi_arsize:3 axi_arburst:2 axi_arcache:4 axi_arprot:3 axi_arvalid:1 axi_rready:1 scan_out:17");
      $fdisplay(reg_file, "fields clk_reg reg_ack:1 reg_rdata:32");
    end
    repeat (62) core_format = {core_format, " %h"};
  end

`define TRACE_CORE_VALUES(n) \
  core``n``_req_ready, core``n``_rsp_valid, core``n``_rsp_data, core``n``_rsp_tag, core``n``_rsp_error

  // Sample the outputs of clk_core at its rising edge
  always @(posedge clk_core) begin
    string line;
    if (core_file != 0) begin
      line = $sformatf(core_format,
                       `TRACE_CORE_VALUES(0), `TRACE_CORE_VALUES(1), `TRACE_CORE_VALUES(2), `TRACE_CORE_VALUES(3),
                       `TRACE_CORE_VALUES(4), `TRACE_CORE_VALUES(5), `TRACE_CORE_VALUES(6), `TRACE_CORE_VALUES(7),
                       axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot, axi_awvalid,
                       axi_wdata, axi_wstrb, axi_wlast, axi_wvalid, axi_bready,
                       axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot, axi_arvalid,
                       axi_rready, scan_out);
      if (line != core_last) $fdisplay(core_file, "%0d %s", core_cycle, line);
      core_last = line;
    end
    core_cycle++;
  end

`undef TRACE_CORE_VALUES

  // Sample the register port at the rising edge of clk_reg
  always @(posedge clk_reg) begin
    string line;
    if (reg_file != 0) begin
      line = $sformatf("%h %h", reg_ack, reg_rdata);
      if (line != reg_last) $fdisplay(reg_file, "%0d %s", reg_cycle, line);
      reg_last = line;
    end
    reg_cycle++;
  end

  // Close with the number of edges seen
  final begin
    if (core_file != 0) begin
      $fdisplay(core_file, "end %0d", core_cycle);
      $fclose(core_file);
    end
    if (reg_file != 0) begin
      $fdisplay(reg_file, "end %0d", reg_cycle);
      $fclose(reg_file);
    end
  end

endmodule

bind humenne_l1d output_trace u_output_trace (.*);
