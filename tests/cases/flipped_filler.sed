# the first filler cell of the release 2.0 layout, mirrored
s/^\(    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 10080 11340 )\) N ;/\1 FN ;/
