// Memory-tag banks

module tcu_tag_banks (
  input  logic          clk,

  input  logic [2:0]    issue_read,
  input  logic [5:0]    issue_bank,
  input  logic [23:0]   issue_row,
  input  logic [5:0]    issue_slot,

  input  logic          fill_go,
  input  logic [8:0]    fill_line,
  input  logic [127:0]  fill_tags,
  input  logic          evict_go,
  input  logic [8:0]    evict_line,

  input  logic [3:0]    drain_valid,
  input  logic [31:0]   drain_row,
  input  logic [255:0]  drain_data,
  output logic [3:0]    drain_grant,

  input  logic [35:0]   p2_word,
  output logic [47:0]   p3_slot_tag,
  output logic [63:0]   store_row,
  output logic [127:0]  evict_tags
);

  // Decode the owner of each bank in this cycle
  logic [2:0]           check_select [4];
  logic [3:0]           check_use;
  logic [3:0]           fill_use;
  logic [3:0]           evict_use;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 3; i++) begin
        check_select[b][i] = issue_read[i] & (issue_bank[2*i +: 2] == 2'(b));
      end
      check_use[b] = |check_select[b];
      fill_use[b] = fill_go & (fill_line[0] == 1'(b / 2));
      evict_use[b] = evict_go & (evict_line[0] == 1'(b / 2));
      drain_grant[b] = drain_valid[b] & ~check_use[b] & ~fill_use[b] & ~evict_use[b];
    end
  end

  // Multiplex the bank ports
  logic [3:0]           bank_enable;
  logic [3:0]           bank_write;
  logic [7:0]           bank_address [4];
  logic [63:0]          bank_write_data [4];
  logic [1:0]           bank_slot_next [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = check_use[b] | fill_use[b] | evict_use[b] | drain_grant[b];
      bank_write[b] = fill_use[b] | drain_grant[b];
      bank_address[b] = ({8{check_select[b][0]}} & issue_row[7:0])
                      | ({8{check_select[b][1]}} & issue_row[15:8])
                      | ({8{check_select[b][2]}} & issue_row[23:16])
                      | ({8{fill_use[b]}} & fill_line[8:1])
                      | ({8{evict_use[b]}} & evict_line[8:1])
                      | ({8{drain_grant[b]}} & drain_row[8*b +: 8]);
      bank_write_data[b] = fill_use[b] ? fill_tags[64*(b % 2) +: 64] : drain_data[64*b +: 64];
      bank_slot_next[b] = ({2{check_select[b][0]}} & issue_slot[1:0])
                        | ({2{check_select[b][1]}} & issue_slot[3:2])
                        | ({2{check_select[b][2]}} & issue_slot[5:4]);
    end
  end

  // Tag SRAMs
  logic [63:0]          bank_read_data [4];

  tcu_sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  tcu_sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  tcu_sram_256x64 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  tcu_sram_256x64 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // Keep the slot of each check read and the half of an evicted line
  logic [1:0]           bank_slot_q [4];
  logic                 evict_odd_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_slot_q[b] <= bank_slot_next[b];
    end
    if (evict_go) begin
      evict_odd_q <= evict_line[0];
    end
  end

  // Select the slot beside each bank, then the bank of each lane
  logic [15:0]          bank_tag [4];
  logic [15:0]          lane_tag [3];
  logic [15:0]          p3_slot_tag_q [3];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_tag[b] = bank_read_data[b][16*bank_slot_q[b] +: 16];
    end
    for (int l = 0; l < 3; l++) begin
      lane_tag[l] = bank_tag[p2_word[12*l+2 +: 2]];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      p3_slot_tag_q[l] <= lane_tag[l];
    end
  end

  assign p3_slot_tag = {p3_slot_tag_q[2], p3_slot_tag_q[1], p3_slot_tag_q[0]};
  assign store_row = bank_read_data[p2_word[26 +: 2]];
  assign evict_tags = evict_odd_q ? {bank_read_data[3], bank_read_data[2]} : {bank_read_data[1], bank_read_data[0]};

endmodule
