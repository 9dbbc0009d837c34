library (asap7sc7p5t_fault) {
  cell (MUX2x1_ASAP7_75t_R) {
    area : 0.1458;
    pin (Y) {
      direction : output;
      function : "(A * !S) + (B * S)";
    }
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (S) {
      direction : input;
    }
  }
}
