// Head LAG list banks

module mre_head_lag_list
  import mre_pkg::*;
(
  input  logic              core_clk,
  input  logic              access,
  input  logic              write,
  input  logic [1:0]        bank,
  input  logic [7:0]        address,
  input  logic [LIST_W-1:0] write_data,
  input  logic [3:0]        read_select,
  output logic [LIST_W-1:0] read_data
);

  logic [3:0]              bank_enable;
  logic [3:0][LIST_W-1:0]  bank_data;

  // decode the bank
  assign bank_enable[0] = access & (bank == 2'd0);
  assign bank_enable[1] = access & (bank == 2'd1);
  assign bank_enable[2] = access & (bank == 2'd2);
  assign bank_enable[3] = access & (bank == 2'd3);

  mre_sram_256x34 u_bank0 (
    .clk(core_clk),
    .enable(bank_enable[0]),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(bank_data[0])
  );

  mre_sram_256x34 u_bank1 (
    .clk(core_clk),
    .enable(bank_enable[1]),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(bank_data[1])
  );

  mre_sram_256x34 u_bank2 (
    .clk(core_clk),
    .enable(bank_enable[2]),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(bank_data[2])
  );

  mre_sram_256x34 u_bank3 (
    .clk(core_clk),
    .enable(bank_enable[3]),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(bank_data[3])
  );

  // select the bank read on the last edge
  always_comb begin
    read_data = '0;
    for (int b = 0; b < 4; b++) begin
      read_data = read_data | ({LIST_W{read_select[b]}} & bank_data[b]);
    end
  end

endmodule
