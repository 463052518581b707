source $platform/openRoad/make_tracks.tcl

# M6 tracks start 20 nm from the origin, not 16, so that their offset differs from that of the M4 tracks by a
# multiple of 8 nm; only then do a slice's M4 and M6 pins both land on the top's tracks in flipped copies too
set block [ord::get_db_block]
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064
