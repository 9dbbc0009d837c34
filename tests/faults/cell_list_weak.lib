library (asap7sc7p5t_weak) {
  cell (INVxp33_ASAP7_75t_R) {
    area : 0.04374;
    pin (Y) {
      direction : output;
      function : "!A";
    }
    pin (A) {
      direction : input;
    }
  }
}
