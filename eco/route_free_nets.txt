# Old nets that revision 2's ECO routes again with the patch's nets (eco/revision2_hold.tcl), one name a line
# Run 16: the old nets in the 39 violations (34 shorts, 3 end-of-line keep-outs, 2 cut spacings, all on M2, V3
# and M3) that stood after step 12 of the route with every old net held, each between a patch net and the old net.
ingest/_0541_
net28454
net28662
padding/_00066_
padding/_00068_
padding/_00139_
padding/_00209_
padding/_00307_
padding/_00316_
padding/_00398_
padding/_00403_
padding/_02071_
padding/_05717_
padding/_05992_
padding/_09002_
padding/_09076_
padding/net26571
padding/net26667
padding/net27880
padding/net27883
padding/net27926
padding/net27965
padding/net27989
padding/net27992
padding/net27994
padding/net28015
padding/net28151
unit_response_data\[112\]
# Run 16, with the session's hold buffers at the chains' hook-ups (the patch then has 436 cells): padding/_00322_ and
# padding/net26583, in the two shorts on M2 that stood after step 12, and ingest/_2523_, padding/_02655_ and
# padding/_09882_, in violations after step 6 of that route or of the one before it, which the router then cleared.
ingest/_2523_
padding/_00322_
padding/_02655_
padding/_09882_
padding/net26583
# Run 16, after the five above: padding/_10178_, whose wire kept an end-of-line rule against padding/net26583's new
# route far from the patch after step 14.
padding/_10178_
# Run 16, try G (the scan enables' buffers and the wider setup margin): crossbar/_1219_, in the one short on M2
# that stood after the first attempt's 15 steps, which make's retry then routed clean.
crossbar/_1219_
