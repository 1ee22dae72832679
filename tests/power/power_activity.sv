package power_activity;

  // opened by power_tb for +activity. Without it the file stays 0 and the counting cells write nothing.
  int file = 0;

endpackage
