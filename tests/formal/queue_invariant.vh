// Invariant of the marker queue under the builder's accept rule.
always @*
  if (!rst) begin
    push_behind_one_at_most: assert (!(push && filled[1]));
    third_empty: assert (!filled[2]);
    fourth_empty: assert (!filled[3]);
  end
