// False claim that entry 1 never fills, which this proof must disprove.
always @*
  if (!rst) begin
    second_empty: assert (!filled[1]);
  end
