/* Scan flops for make scan-d-proof, which must fail on this file. Only the fourth cell is sound. */
library (scan_d_proof_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);

  /* D reaches the next state in shift */
  cell (SDFHx1_BAD) {
    area : 0.3645;
    pin (QN) {
      direction : output;
      function : "IQN";
      timing () {
        related_pin : "CLK";
        timing_sense : non_unate;
        timing_type : rising_edge;
      }
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        when : "(!SE * SI)";
      }
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
      }
    }
    pin (SE) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
      }
    }
    pin (SI) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
      }
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (SE * !(SI ^ D))";
    }
  }

  /* combinational arc from D to QN */
  cell (SDFHx2_BAD) {
    area : 0.3645;
    pin (QN) {
      direction : output;
      function : "IQN";
      timing () {
        related_pin : "CLK";
        timing_sense : non_unate;
        timing_type : rising_edge;
      }
      timing () {
        related_pin : "D";
        timing_sense : negative_unate;
      }
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        when : "(!SE * SI)";
      }
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
      }
    }
    pin (SE) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
      }
    }
    pin (SI) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
      }
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
  }

  /* next_state that does not parse */
  cell (SDFHx3_BAD) {
    area : 0.3645;
    pin (QN) {
      direction : output;
      function : "IQN";
      timing () {
        related_pin : "CLK";
        timing_sense : non_unate;
        timing_type : rising_edge;
      }
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        when : "(!SE * SI)";
      }
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
      }
    }
    pin (SE) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
      }
    }
    pin (SI) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
      }
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (SE * !SI";
    }
  }

  /* the kit's function written with postfix inversion and implied AND */
  cell (SDFHx4_GOOD) {
    area : 0.3645;
    pin (QN) {
      direction : output;
      function : "IQN";
      timing () {
        related_pin : "CLK";
        timing_sense : non_unate;
        timing_type : rising_edge;
      }
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        when : "(!SE * SI)";
      }
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
      }
    }
    pin (SE) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
      }
    }
    pin (SI) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
      }
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(SE' D + SE SI)'";
    }
  }
}
