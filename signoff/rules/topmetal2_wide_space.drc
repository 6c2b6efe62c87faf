# TopMetal2 space beside a wide line

source($input, $top_cell)
report("TopMetal2 space beside a wide line", $report)
deep

# Take the parts of TopMetal2 wider than 5 um
topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)

# Check 5 um beside them over a parallel run of more than 50 um
# The check is transparent, because each wide part is also drawn TopMetal2, and its own edges
# would otherwise shield its neighbour from it.
topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent).output("TM2.bR",
  "TopMetal2 space beside a line wider than 5 um, over a parallel run of more than 50 um, is at least 5 um")
