// An entry of the copy memories, with the words not written since reset read as zero.
typedef struct packed {
  logic        enable;
  logic        udp;
  logic [15:0] port;
  logic [31:0] address;
} endpoint_t;

function automatic endpoint_t entry_of(input logic present, input logic [32:0] address_word,
                                       input logic [18:0] control_word);
  endpoint_t entry;
  entry = '0;
  if (present && control_word[18]) {entry.enable, entry.udp, entry.port} = control_word[17:0];
  if (present && address_word[32]) entry.address = address_word[31:0];
  return entry;
endfunction
