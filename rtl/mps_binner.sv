// Range gate and bin of one slot
module mps_binner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_valid,
  input  logic [17:0] slot_data,
  input  logic [11:0] range_low,
  input  logic [11:0] range_high,
  input  logic [2:0]  bin_shift,
  output logic        kept,
  output logic        dropped,
  output logic        bank,
  output logic [8:0]  word_addr,
  output logic        half,
  output logic [1:0]  weight
);

  logic [11:0] event_time;
  logic [3:0] group;
  logic [12:0] offset;
  logic [11:0] bin;
  logic in_range;

  assign event_time = slot_data[17:6];
  assign group = slot_data[3:0];

  // gate and bin
  assign offset = {1'b0, event_time} - {1'b0, range_low};
  assign bin = offset[11:0] >> bin_shift;
  assign in_range = !offset[12] && event_time <= range_high && bin[11:7] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept <= 1'b0;
      dropped <= 1'b0;
    end else begin
      kept <= slot_valid && in_range;
      dropped <= slot_valid && !in_range;
    end
  end

  always_ff @(posedge clk) begin
    bank <= group[0];
    word_addr <= {group[3:1], bin[6:1]};
    half <= bin[0];
    weight <= slot_data[5:4];
  end

endmodule
