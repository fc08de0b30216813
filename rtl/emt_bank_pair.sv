// Mouth registers and read-data capture of one facing macro pair
//
// Stage B loads the access of both macros and drives their pins, so that the macros sample it
// one edge later. Read data is captured one edge after that, in gated registers that keep their
// old word when their macro was not read. Each captured word has a select flag, in an ungated
// register that reset clears, and the return crossbar passes a word only while its flag is set.
module emt_bank_pair (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [7:0]       row,
  input  logic [1:0]       enable,
  input  logic             write,
  input  logic [127:0]     word,
  output logic [1:0][127:0] read_data,
  output logic [1:0]       select
);

  // stage B
  // The macro controls are not reset, because the reset sweep runs through them.
  logic [1:0][7:0] address;
  logic [1:0]      chip_enable;
  logic [1:0]      write_enable;
  logic [127:0]    write_data;
  logic            control_clk;
  logic            data_clk;

  always_ff @(posedge clk) begin
    chip_enable <= enable;
  end

  emt_clock_gate u_control_gate (
    .clk      (clk),
    .enable   (|enable),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    address <= {2{row}};
    write_enable <= {2{write}};
  end

  emt_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (write & (|enable)),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= word;
  end

  // macros
  logic [1:0][127:0] macro_data;

  emt_sram u_west (
    .clk         (clk),
    .chip_enable (chip_enable[0]),
    .write_enable(write_enable[0]),
    .address     (address[0]),
    .write_data  (write_data),
    .read_data   (macro_data[0])
  );

  emt_sram u_east (
    .clk         (clk),
    .chip_enable (chip_enable[1]),
    .write_enable(write_enable[1]),
    .address     (address[1]),
    .write_data  (write_data),
    .read_data   (macro_data[1])
  );

  // read capture
  logic [1:0] pending;

  always_ff @(posedge clk) begin
    pending <= chip_enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select <= 2'd0;
    end
    else begin
      select <= pending;
    end
  end

  for (genvar side = 0; side < 2; side++) begin : capture
    logic capture_clk;

    emt_clock_gate u_gate (
      .clk      (clk),
      .enable   (pending[side]),
      .scan_en  (scan_en),
      .reset_n  (reset_n),
      .gated_clk(capture_clk)
    );

    logic [127:0] data_q;

    always_ff @(posedge capture_clk) begin
      data_q <= macro_data[side];
    end

    assign read_data[side] = data_q;
  end

endmodule
