Detailed routing of the top
===========================

The top's first runs through the clock tree and global routing were clean
(no overflow, setup and hold met), but detailed routing stopped or did not
close four times. Each cause lay in the floorplan or the power grid, and the
fixes went into those stages.

**Slice pins off the tracks.** The first detailed route stopped at once::

    [ERROR DRT-0073] No access point for u_slice_ne/llc_req_data[0] (aou_slice).
    1554 pins have none (aou_slice/bias_wr_done FN: 1, aou_slice/bias_wr_done N: 1, ...

Each slice pin failed in two of the four copies: the M4 pins in both north
copies and the M6 pins in both east copies. The platform's M4 and M6 tracks start
a quarter pitch from the origin (12 and 16 nm), and a flipped copy lands its
pins on the tracks only if its origin plus its height is half a pitch off a
whole number of pitches, 24 nm on M4 and 32 nm on M6. No place meets both.
Both levels now start their M6 tracks 20 nm from the origin, which makes the
two conditions agree. The north copies then stand at y = 111.168 um (a
channel of 4.248 um) and the east copies at x = 199.560 um (a spine of
86.376 um). A first try raised the north copies to y = 111.36 um instead,
which put them outside the core. Since the copies no longer fill the die
exactly, its width and height are now rounded up to whole sites and rows,
which keeps it at 312.768 x 218.160 um.

**A macro off the grid.** The next route left 26 pins of the compare macro of
the host-forward queue without access. It stood directly on the header
macro, 28.0 um up, which is not a whole number of M4 tracks. A first guess,
moving the west-facing macros so that an M3 track crossed their pins,
changed nothing and was taken back. It now starts on
the 0.048 um grid, and at least 0.072 um above the header, because both
macros block M4 up to their edges and the first placement on the grid (0.032
um apart) broke the M4 spacing.

**Pins among the straps.** The third route ended with 949 violations. Most
lay at the notch, where the M6 pins still stood on the old 16 nm tracks, and
at the north and south edges, where pins were placed before the power grid
and some fell on the spine's M5 straps or beside the via stacks of the
outermost rail. The notch pins now use the new M6 tracks, and the spine's
core stops 1.08 um (four rows) inside its pin edges, so that no rail or strap
reaches the pins. The M8 and M9 straps, 1.6 um wide, also stood 0.4 um apart,
where the technology asks 1.0 um beside a long run of the other net, and now
stand 1.0 um apart.

.. list-table::
   :header-rows: 1

   * - run
     - setup at global route
     - hold at global route
     - violations after detailed routing
   * - slice pins off the tracks
     - +59.0 ps
     - +9.1 ps
     - stopped: 1,554 pins without access
   * - compare macro off the grid
     - +32.5 ps
     - +9.5 ps
     - stopped: 26 pins without access
   * - pins among the straps
     - +19.3 ps
     - +9.6 ps
     - 949
   * - pin edges kept clear
     - +39.2 ps
     - +6.3 ps
     - 482
   * - wide straps spaced, compare macro lifted
     - +26.8 ps
     - +6.5 ps
     - 454, all at the notch

The 454 markers left are two for each port on the notch's sides: the router
counts the notch itself as an obstruction, which every such port touches.
Sign-off's routing check, run on this layout alone, passed with no
violation, so they stand as the router's own reading. After the last run the
flow's extraction read +32.0 ps of setup and +6.4 ps of hold over all modes
and corners.
