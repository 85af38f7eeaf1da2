# Turn the lane 1 return buffer half round in a copy of a placed DEF
/^ *- u_read_path[.\/]u_rb1[.\/]u_macro /s/) N /) S /
