// Write staging store: five 64x64 register files side by side hold data and strobes
module aiu_chan_tx_stage
  import aiu_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(STAGE_ENTRIES)
) (
  input  logic clk,
  input  logic write,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [255:0] write_data,
  input  logic [31:0] write_strobe,
  input  logic read,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [255:0] read_data,
  output logic [31:0] read_strobe
);

  localparam int SLICES = 5;

  logic [SLICES-1:0][63:0] word_in;
  logic [SLICES-1:0][63:0] word_out;

  // the top half of the strobe slice is not used
  assign word_in = {32'h0, write_strobe, write_data};

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    sram_1r1w_64x64 u_ram (
      .clk(clk),
      .write(write),
      .waddr(6'(write_index)),
      .wdata(word_in[s]),
      .read(read),
      .raddr(6'(read_index)),
      .rdata(word_out[s])
    );
  end

  assign read_data = word_out[3:0];
  assign read_strobe = word_out[4][31:0];

endmodule
