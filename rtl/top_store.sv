// ============================================================================
// top_store.sv: eight descriptor banks, reads first
// ============================================================================

module top_store (
  input  logic                 clk,
  input  logic [7:0]           bank_read,
  input  logic [3:0][7:0]      bank_read_address,
  input  logic [7:0]           bank_write,
  input  logic [3:0][7:0]      bank_write_address,
  input  logic [3:0][127:0]    bank_write_data,
  output logic [7:0][127:0]    bank_read_data
);

  logic [7:0]      chip_enable;
  logic [7:0][7:0] address;

  // Bank port select
  for (genvar bank = 0; bank < 8; bank++) begin : g_select
    assign chip_enable[bank] = bank_read[bank] | bank_write[bank];
    assign address[bank]     = bank_read[bank] ? bank_read_address[bank / 2] : bank_write_address[bank / 2];
  end

  // Banks of slice 0
  sram_256x128 u_bank0 (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (bank_write[0]),
    .address      (address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  sram_256x128 u_bank1 (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (bank_write[1]),
    .address      (address[1]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[1])
  );

  // Banks of slice 1
  sram_256x128 u_bank2 (
    .clk          (clk),
    .chip_enable  (chip_enable[2]),
    .write_enable (bank_write[2]),
    .address      (address[2]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[2])
  );

  sram_256x128 u_bank3 (
    .clk          (clk),
    .chip_enable  (chip_enable[3]),
    .write_enable (bank_write[3]),
    .address      (address[3]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[3])
  );

  // Banks of slice 2
  sram_256x128 u_bank4 (
    .clk          (clk),
    .chip_enable  (chip_enable[4]),
    .write_enable (bank_write[4]),
    .address      (address[4]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[4])
  );

  sram_256x128 u_bank5 (
    .clk          (clk),
    .chip_enable  (chip_enable[5]),
    .write_enable (bank_write[5]),
    .address      (address[5]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[5])
  );

  // Banks of slice 3
  sram_256x128 u_bank6 (
    .clk          (clk),
    .chip_enable  (chip_enable[6]),
    .write_enable (bank_write[6]),
    .address      (address[6]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[6])
  );

  sram_256x128 u_bank7 (
    .clk          (clk),
    .chip_enable  (chip_enable[7]),
    .write_enable (bank_write[7]),
    .address      (address[7]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[7])
  );

endmodule
