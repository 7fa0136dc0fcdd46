// Same-word merge of the four binned slots and routing to the two banks.
// The first slot of each group of same-word requests becomes the entry and
// takes the increments of the later ones, which return their bank credit at
// once, as do dropped requests. Entries are ranked in slot order per bank, so
// the bank can place them at consecutive queue positions.
module mps_merge (
  input  logic [3:0]            kept,
  input  logic [3:0]            dropped,
  input  logic [3:0]            bank,
  input  logic [3:0][8:0]       word_addr,
  input  logic [3:0]            half,
  input  logic [3:0][1:0]       weight,
  output logic [1:0][3:0]       entry_valid,
  output logic [1:0][3:0][1:0]  entry_rank,
  output logic [3:0][16:0]      entry_data,
  output logic [1:0][2:0]       early_credits
);

  logic [3:0][3:0] same;
  logic [3:0] leader;
  logic [3:0] returned;
  logic [3:0][3:0] low_weight;
  logic [3:0][3:0] high_weight;
  logic [3:0][3:0] inc_low;
  logic [3:0][3:0] inc_high;

  always_comb begin
    // same word, same bank
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        same[j][k] = kept[j] && kept[k] && bank[j] == bank[k] && word_addr[j] == word_addr[k];
      end
      low_weight[j] = half[j] ? 4'd0 : 4'(weight[j]);
      high_weight[j] = half[j] ? 4'(weight[j]) : 4'd0;
    end

    // leaders and their summed increments
    for (int k = 0; k < 4; k++) begin
      leader[k] = kept[k];
      for (int j = 0; j < k; j++) begin
        if (same[j][k]) begin
          leader[k] = 1'b0;
        end
      end
      returned[k] = dropped[k] || (kept[k] && !leader[k]);
      inc_low[k] = low_weight[k];
      inc_high[k] = high_weight[k];
      for (int j = k + 1; j < 4; j++) begin
        if (same[k][j]) begin
          inc_low[k] = inc_low[k] + low_weight[j];
          inc_high[k] = inc_high[k] + high_weight[j];
        end
      end
      entry_data[k] = {word_addr[k], inc_low[k], inc_high[k]};
    end

    // routing and ranks
    for (int b = 0; b < 2; b++) begin
      early_credits[b] = 3'd0;
      for (int k = 0; k < 4; k++) begin
        entry_valid[b][k] = leader[k] && bank[k] == b[0];
        if (returned[k] && bank[k] == b[0]) begin
          early_credits[b] = early_credits[b] + 3'd1;
        end
      end
      entry_rank[b][0] = 2'd0;
      for (int k = 1; k < 4; k++) begin
        entry_rank[b][k] = entry_rank[b][k-1] + 2'(entry_valid[b][k-1]);
      end
    end
  end

endmodule
