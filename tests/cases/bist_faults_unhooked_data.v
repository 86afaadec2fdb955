// ==============================================================
// bist_faults_unhooked_data.v  Data macro model without its fault hook
// ==============================================================
// expect FAIL macro4
// Stands in for the data macro model. Reads bypass the stuck-bit hook,
// so a fault planted in data banks 0 to 3 never reaches the BIST and
// macros 4 to 7 must show no flag where one is expected.
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] memory [0:63];

  initial begin
    rd_out = 256'd0;
    for (int row = 0; row < 64; row++) memory[row] = 256'd0;
  end

  always @(posedge clk) begin
    if (ce_in && we_in) memory[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= memory[addr_in];
  end

endmodule
