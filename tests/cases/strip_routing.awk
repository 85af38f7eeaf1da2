# Drop the wires of every signal net from a routed DEF, so that the layout
# reads as placed. Special nets keep theirs.
/^NETS / { in_nets = 1 }
/^END NETS/ { in_nets = 0 }
in_nets && /^ *(\+ ROUTED|NEW) / {
  if ($0 ~ /;[ \t]*$/) {
    print "      ;"
  }
  next
}
{ print }
