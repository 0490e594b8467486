// Lane erase register of the ring node (address 0x09), in the ring clock.
// It decodes its own accesses from the node's input register and ORs its value after the access into the
// low bits of the response, which the node's read mux leaves at 0 for this address.
module sdd_erase_register
  import sdd_pkg::*;
(
  input  logic             ring_clk,
  input  logic             rst_n,

  // Node input register
  input  logic             in_valid,
  // Bits 15 to 4 of a write are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      in_data,
  // verilator lint_on UNUSEDSIGNAL

  // Response bits 3:0, before the node's output register
  input  logic [3:0]       response_in,
  output logic [3:0]       response_out,

  // One level per lane, to the core clock
  output logic [LANES-1:0] erase
);

  localparam logic [7:0] ADDRESS = 8'h09;

  // Access decode
  logic execute;
  logic hit;
  logic write;
  logic [LANES-1:0] erase_next;

  assign execute = in_valid && in_data[31] && in_data[29:24] == '0;
  assign hit = execute && in_data[23:16] == ADDRESS;
  assign write = hit && in_data[30];
  assign erase_next = write ? in_data[LANES-1:0] : erase;

  // Register
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      erase <= '0;
    end else begin
      erase <= erase_next;
    end
  end

  assign response_out = response_in | (hit ? 4'(erase_next) : 4'b0);

endmodule
