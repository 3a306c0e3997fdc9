/* scan_mux_swapped.lib : a scan flip-flop whose mux select is inverted */
library (scan_mux_case) {
  cell (SDFHx1_SWAPPED) {
    pin (D)   { direction : input; }
    pin (SE)  { direction : input; }
    pin (SI)  { direction : input; }
    pin (CLK) { direction : input; clock : true; }
    pin (QN)  { direction : output; function : "IQN"; }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * SE) + (!SI * !SE)";
    }
  }
}
