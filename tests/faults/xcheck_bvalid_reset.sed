# Drop the reset of the write response valid, which then stays unknown after every reset.
/if (axil_rst) begin/,/end else begin/{
  /bvalid <= 1'b0;/d
}
