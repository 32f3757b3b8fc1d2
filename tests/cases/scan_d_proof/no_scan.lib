/* A library without scan flops, which make scan-d-proof must reject. */
library (scan_d_proof_no_scan) {
  delay_model : table_lookup;
  cell (DFFHQNx1_BAD) {
    area : 0.2916;
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
}
