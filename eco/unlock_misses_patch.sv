// ----------------------------------------------------------------------------
// unlock_misses_patch.sv
// Unlock count change on release 1.3's netlist
// ----------------------------------------------------------------------------

// The change written against the nets of release 1.3's routed netlist, for a
// change in metal alone. Each port is joined to a start net or pin as
// eco/unlock_misses.taps lists. The spare flop resets to zero, so bits 0 and
// 1 of the field, whose reset value is 1, are stored inverted and loaded from
// the start's inverted write data.
module unlock_misses_patch (
  input  logic       control_clk,
  input  logic       rst_n,
  input  logic [2:0] write_stored,
  input  logic       control_read,
  input  logic [2:0] read_term_start,
  input  logic [3:0] miss_count,
  input  logic       count_high_start,
  input  logic       unlock_step,
  input  logic       unlock_taken,
  input  logic       tie_low,
  output logic [2:0] read_term,
  output logic       miss_unlock,
  output logic       count_high
);

  logic [2:0] stored;
  logic [2:0] unlock_misses;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 3'd0;
    end else begin
      stored <= write_stored;
    end
  end

  assign unlock_misses = stored ^ 3'b011;

  // The start's read data of bits 6:4 ends in a NAND whose output is zero
  // while CONTROL is read. One input of each such NAND is taken through the
  // patch, which holds it low, and so the bit high, when CONTROL is read
  // and the field's bit is set.
  assign read_term = read_term_start & ~({3{control_read}} & unlock_misses);

  assign miss_unlock = miss_count >= {1'b0, unlock_misses};

  // The start's next count bit 3 leaves the compare out, since no count of
  // three misses carried into it. A carrier that unlocks at seven or more
  // misses must still clear it. The bit is taken through a multiplexer whose
  // other input is a spare's own tie, which keeps a single gate on its path.
  assign count_high = (unlock_step & unlock_taken) ? tie_low : count_high_start;

endmodule
