// Tag check unit shared definitions

package tcu_pkg;

  localparam int LANES = 3;
  localparam int KEY_BITS = 53;
  localparam int STORED_KEY_BITS = 43;
  localparam int MISS_BITS = 64;
  localparam int FILL_BITS = 72;

  // Fill commands
  localparam logic [1:0] FILL_INSTALL = 2'd0;
  localparam logic [1:0] FILL_REMOVE = 2'd1;

  // Rule key layout: {opclass, ptr_tag, mem_tag, val_tag}
  function automatic logic [52:0] rule_key(input logic [4:0] opclass, input logic [15:0] ptr_tag,
                                           input logic [15:0] mem_tag, input logic [15:0] val_tag);
    rule_key = {opclass, ptr_tag, mem_tag, val_tag};
  endfunction

  // Rule bank from opcode class and pointer tag only
  function automatic logic [1:0] rule_bank(input logic [52:0] key);
    rule_bank = key[33:32] ^ key[49:48];
  endfunction

  // Row from the whole key
  function automatic logic [7:0] rule_row(input logic [52:0] key);
    logic [4:0] opclass;
    logic [15:0] ptr_tag;
    logic [15:0] mem_tag;
    logic [15:0] val_tag;
    {opclass, ptr_tag, mem_tag, val_tag} = key;
    rule_row = mem_tag[7:0] ^ mem_tag[15:8] ^ val_tag[7:0] ^ val_tag[15:8]
             ^ ptr_tag[9:2] ^ {ptr_tag[15:13], opclass};
  endfunction

  // Key bits that the set index does not imply
  function automatic logic [42:0] stored_key(input logic [52:0] key);
    logic [4:0] opclass;
    logic [15:0] ptr_tag;
    logic [15:0] mem_tag;
    logic [15:0] val_tag;
    {opclass, ptr_tag, mem_tag, val_tag} = key;
    stored_key = {opclass, ptr_tag[15:2], mem_tag[15:8], val_tag};
  endfunction

endpackage
