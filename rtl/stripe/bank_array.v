// Twelve banks of the band store
module bank_array (
  input  wire             clk,
  input  wire [11:0]      read_enable,
  input  wire [7:0]       read_row,
  input  wire [7:0]       read_row_next,
  input  wire [5:0]       read_on_next_row,
  input  wire [11:0]      write_enable,
  input  wire [7:0]       write_row,
  input  wire [63:0]      write_data,
  output wire [12*64-1:0] read_data
);

  genvar bank;
  generate
    for (bank = 0; bank < 12; bank = bank + 1) begin : store
      wire [7:0] read_address;
      wire [7:0] address;

      // Let a read take the address. The pick never selects a bank that is being read.
      assign read_address = read_on_next_row[bank % 6] ? read_row_next : read_row;
      assign address = read_enable[bank] ? read_address : write_row;

      sram_256x64 u_bank (
        .clk        (clk),
        .enable     (read_enable[bank] || write_enable[bank]),
        .write      (write_enable[bank]),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data[64*bank +: 64])
      );
    end
  endgenerate

endmodule
