// Lost-count clear probe values

package cmp_lost_clear_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTITIONS = 4;

  bit      probe_seen [PARTITIONS] = '{default: 1'b0};

  // The read window ends this long after the adc side's request falls.
  // Above 0 only for the bad input.
  realtime hold_ns = 0.0;

  // Clears taken by the adc side, core reset edges that met its request
  // with the clear bit set, and changes of the clear bit inside the window
  longint  clears_taken [PARTITIONS] = '{default: 0};
  longint  resets_met [PARTITIONS] = '{default: 0};
  longint  changes_inside [PARTITIONS] = '{default: 0};

endpackage
