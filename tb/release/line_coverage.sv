// Writes the line coverage of a top-level run when the bench calls final.
module line_coverage_dump;
  import "DPI-C" function void line_coverage_write();

  final line_coverage_write();
endmodule

bind sorter_top line_coverage_dump line_coverage ();
