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
# Run 16, try G: the old nets in the violations with a patch net or a new cell that the router's check (drt::check_drc)
# found on try G's spliced database over x 100-215 um, y 80-115 um (442 violations there, 96 of them old wires across
# the new flip-flops' M2 shapes), which session 3's check, with every other net special, did not see.
clknet_2_2_0_clk_regs
clknet_leaf_7_end_of_frame_clk
control/_1786_
control/_2668_
control/net38048
ingest/_0539_
ingest/_0576_
ingest/_2785_
ingest/_3610_
ingest/input_sample\[4\]
net18509
net18530
net27435
net27834
net27844
net27860
net27878
net27881
net27893
net27927
net27933
net28254
net28557
net28650
net28664
net28682
net28742
net29972
net30186
net30246
padding/_00046_
padding/_00060_
padding/_00062_
padding/_00073_
padding/_00076_
padding/_00108_
padding/_00109_
padding/_00110_
padding/_00112_
padding/_00115_
padding/_00120_
padding/_00125_
padding/_00135_
padding/_00164_
padding/_00201_
padding/_00205_
padding/_00207_
padding/_00213_
padding/_00218_
padding/_00254_
padding/_00255_
padding/_00256_
padding/_00257_
padding/_00258_
padding/_00262_
padding/_00264_
padding/_00273_
padding/_00274_
padding/_00295_
padding/_00298_
padding/_00306_
padding/_00314_
padding/_00319_
padding/_00321_
padding/_00323_
padding/_00355_
padding/_00372_
padding/_00400_
padding/_00411_
padding/_01294_
padding/_01715_
padding/_01801_
padding/_01950_
padding/_01983_
padding/_02027_
padding/_02031_
padding/_02057_
padding/_02068_
padding/_02159_
padding/_02211_
padding/_02574_
padding/_02576_
padding/_02589_
padding/_02633_
padding/_02634_
padding/_02680_
padding/_02861_
padding/_03235_
padding/_03349_
padding/_03488_
padding/_03963_
padding/_05373_
padding/_05657_
padding/_05675_
padding/_05699_
padding/_05713_
padding/_05811_
padding/_05868_
padding/_05913_
padding/_05951_
padding/_05971_
padding/_06012_
padding/_06016_
padding/_06096_
padding/_06115_
padding/_06579_
padding/_06677_
padding/_06780_
padding/_06794_
padding/_07449_
padding/_08423_
padding/_08458_
padding/_08633_
padding/_08650_
padding/_08710_
padding/_09008_
padding/_09010_
padding/_09074_
padding/_09080_
padding/_09084_
padding/_09113_
padding/_09188_
padding/_09609_
padding/_09651_
padding/_09652_
padding/_09684_
padding/_09745_
padding/_09849_
padding/_09877_
padding/_09881_
padding/_09891_
padding/_09940_
padding/_10022_
padding/_10059_
padding/_10142_
padding/_10162_
padding/net22057
padding/net22329
padding/net26577
padding/net26582
padding/net26587
padding/net26589
padding/net26592
padding/net26593
padding/net26594
padding/net26607
padding/net26613
padding/net26614
padding/net26658
padding/net26664
padding/net26666
padding/net27840
padding/net27875
padding/net27877
padding/net27884
padding/net27887
padding/net27888
padding/net27892
padding/net27898
padding/net27899
padding/net27901
padding/net27917
padding/net27919
padding/net27932
padding/net27944
padding/net27947
padding/net27949
padding/net27954
padding/net27984
padding/net27987
padding/net27988
padding/net27990
padding/net28016
padding/net28017
padding/net28020
padding/net28073
padding/net28661
unit_response_data\[368\]
unit_response_data\[471\]
# Run 18, try J (old nets beside the routes kept as regular nets): padding/_03354_, in the one short on M2 with
# net28662 that stood from step 3 to step 8 of the first attempt, since the router can't rip up a kept old net.
padding/_03354_
