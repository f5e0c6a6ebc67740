`timescale 1ns / 1ps

package syrma_gate_count_pkg;

  // one entry per clock gate cell and per SRAM port, in the order the monitors start
  string  gate_path[$];
  longint gate_edges[$];
  longint gate_clock_edges[$];

  string  port_path[$];
  longint port_edges[$];
  longint port_selected[$];
  longint port_idle[$];

  bit counting = 1'b0;
  int wrappers = 0;

  function automatic int enroll_gate(string path);
    gate_path.push_back(path);
    gate_edges.push_back(0);
    gate_clock_edges.push_back(0);
    return gate_path.size() - 1;
  endfunction

  function automatic int enroll_port(string path);
    port_path.push_back(path);
    port_edges.push_back(0);
    port_selected.push_back(0);
    port_idle.push_back(0);
    return port_path.size() - 1;
  endfunction

  function automatic void restart();
    foreach (gate_edges[index]) begin
      gate_edges[index] = 0;
      gate_clock_edges[index] = 0;
    end
    foreach (port_edges[index]) begin
      port_edges[index] = 0;
      port_selected[index] = 0;
      port_idle[index] = 0;
    end
    counting = 1'b1;
  endfunction

  function automatic void stop();
    counting = 1'b0;
  endfunction

  // A netlist writes an instance path with dots, slashes or escapes, and the layout names a gate's
  // copies after the original, so paths are compared with every other character as an underscore.
  function automatic string plain(string path);
    string result;
    result = path;
    for (int position = 0; position < result.len(); position++) begin
      byte character;
      character = result[position];
      if (!((character >= "a" && character <= "z") || (character >= "A" && character <= "Z") ||
            (character >= "0" && character <= "9")))
        result[position] = "_";
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() > text.len())
      return 1'b0;
    for (int position = 0; position + part.len() <= text.len(); position++)
      if (text.substr(position, position + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // instance or copy match
  function automatic bit names(string path, string name);
    return contains({"_", plain(path), "_"}, {"_", plain(name), "_"});
  endfunction

endpackage

module syrma_gate_monitor (
  input logic clock,
  input logic gated_clock
);

  import syrma_gate_count_pkg::*;

  int index = -1;

  initial index = enroll_gate($sformatf("%m"));

  always @(posedge gated_clock)
    if (counting && index >= 0)
      gate_edges[index]++;

  always @(posedge clock)
    if (counting && index >= 0)
      gate_clock_edges[index]++;

endmodule

module syrma_gate_wrapper_monitor;

  initial syrma_gate_count_pkg::wrappers++;

endmodule

// An idle edge samples the select high, and so did the pin's edge before it.
module syrma_sram_monitor (
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);

  import syrma_gate_count_pkg::*;

  int index0 = -1;
  int index1 = -1;
  bit selected0_q = 1'b0;
  bit selected1_q = 1'b0;

  initial begin
    index0 = enroll_port($sformatf("%m port 0"));
    index1 = enroll_port($sformatf("%m port 1"));
  end

  always @(posedge clk0) begin
    if (counting && index0 >= 0) begin
      port_edges[index0]++;
      if (csb0 === 1'b0)
        port_selected[index0]++;
      else if (!selected0_q)
        port_idle[index0]++;
    end
    selected0_q = csb0 === 1'b0;
  end

  always @(posedge clk1) begin
    if (counting && index1 >= 0) begin
      port_edges[index1]++;
      if (csb1 === 1'b0)
        port_selected[index1]++;
      else if (!selected1_q)
        port_idle[index1]++;
    end
    selected1_q = csb1 === 1'b0;
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 syrma_gate_monitor u_gate_monitor (
  .clock       (CLK),
  .gated_clock (GCLK)
);

bind syrma_clock_gate syrma_gate_wrapper_monitor u_wrapper_monitor ();

bind sky130_sram_1kbyte_1rw1r_32x256_8 syrma_sram_monitor u_sram_monitor (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);
