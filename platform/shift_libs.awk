# Blank the condition of each clock gate's CLK to GCLK fall arc, which follows its
# timing_type line, and keep every other line.
/^ *timing_type : combinational_fall;/ { fall = 1; print; next }
fall && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; print "        "; next }
{ fall = 0; print }
