// Single-port SRAM, 256 words of 34 bits

// Bits that a testbench flips in stored words, as an upset would
package fakeram7_256x34_upsets;

  typedef struct {
    string lane;
    string sram;
    int address;
    logic [33:0] mask;
  } upset_t;

  upset_t requests [$];
  int applied = 0;

  // Whether part occurs in whole
  function automatic bit contains(string whole, string part);
    for (int i = 0; i + part.len() <= whole.len(); i++) begin
      if (whole.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage

module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic [33:0] memory [256];
  string place;

  initial place = $sformatf("%m");

  // Apply the upsets asked for this instance before the access, so that a
  // read at this edge already sees them
  always @(posedge clk) begin
    for (int i = fakeram7_256x34_upsets::requests.size() - 1; i >= 0; i--) begin
      if (fakeram7_256x34_upsets::contains(place, fakeram7_256x34_upsets::requests[i].lane) &&
          fakeram7_256x34_upsets::contains(place, fakeram7_256x34_upsets::requests[i].sram)) begin
        memory[fakeram7_256x34_upsets::requests[i].address] = memory[fakeram7_256x34_upsets::requests[i].address] ^
                                                             fakeram7_256x34_upsets::requests[i].mask;
        fakeram7_256x34_upsets::requests.delete(i);
        fakeram7_256x34_upsets::applied++;
      end
    end
    if (ce_in && we_in) begin
      memory[addr_in] = wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
