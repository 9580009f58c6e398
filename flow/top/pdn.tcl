# A mesh over everything on M7 to M9, whose M9 straps stand for the chip
# grid. The slices draw about 7.6 W/mm2, and most of their drop lay in the
# spread of current across M8 and M9 between the feed points, so M8 and M9,
# which carry no signals, take straps of 1.7 um at 5.4 um, the widest that
# keeps M8 under its width limit with the wide-metal spacing of 1 um. M7 takes
# the partitions' M6 pitch, so that every supply pin of a partition is
# reached every 5.4 um along its length.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 4.0

# Vias at the default cut pitch break the spacing rules of V6 and V8, so both
# connections take a wider one.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M7 drops onto their M6 supply pins. The top's own straps below
# M7 stop a halo short of them, so that no strap end meets a partition's pin.
define_pdn_grid -name partitions -macro -cells {gsoa_slice gsoa_merge} -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
