// Cover of the marker queue depths that the builder allows.
always @*
  if (!rst) begin
    two_queued: cover (filled[1]);
    push_behind_one: cover (push && filled[0] && !marker_taken);
  end
