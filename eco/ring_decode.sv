// Register map decode of the ring stop, for the layout change that carries
// it into the routed base
//
// The routed base of the top was laid out from the ring stop before its
// decode of the whole register map (eco/ring_decode.patch, reversed). In
// that base, one gate gives region_ok, the register address's region field
// at 4 or below, and the stop's logic reads it only as the last term of its
// address check. The layout change puts this module's cells in that gate's
// place, so that region_ok becomes "no cause of BAD_ADDRESS in the region
// field, the offset or the opcode". The inputs are the inverted outputs of
// the stop's address and opcode registers, as the routed base has them.
// The routed netlist is proved equal to the RTL by the equivalence check, so
// this module and the ring stop's own decode cannot drift apart unseen.
module cls_ring_decode
  import cls_pkg::*;
(
  input  logic [3:0]  region_n,  // ~address[31:28]
  input  logic [13:0] offset_n,  // ~address[13:0]
  input  logic [3:0]  opcode_n,  // ~opcode
  output logic        region_ok  // no cause of BAD_ADDRESS but address[27:14]
);

  localparam int FANOUT = SEARCH_FANOUT;

  logic [3:0] region;
  logic [13:0] offset;
  logic [3:0] opcode;
  logic key_bad;
  logic node_bad;
  logic register_bad;

  assign region = ~region_n;
  assign offset = ~offset_n;
  assign opcode = ~opcode_n;

  assign key_bad = offset[7:6] != 2'd0 || 32'(offset[2:0]) >= FANOUT - 1
                   || (offset[8] ? 32'(offset[5:3]) >= FANOUT : offset[5:3] != 3'd0);
  assign node_bad = 32'(offset[8:6]) >= FANOUT || 32'(offset[5:3]) >= FANOUT || offset[2];

  always_comb begin
    case (region)
      4'd0: register_bad = !((offset == 14'd0 && opcode == 4'd1)
                             || (offset == 14'd1 && (opcode == 4'd1 || opcode == 4'd3)));
      4'd1: register_bad = opcode == 4'd3 || key_bad;
      4'd2: register_bad = opcode == 4'd3 || node_bad;
      4'd3: register_bad = opcode == 4'd3 || offset[13];
      4'd4: register_bad = opcode == 4'd2 || offset[13:12] != 2'd0;
      default: register_bad = 1'b1;
    endcase
  end

  assign region_ok = !register_bad;

endmodule
