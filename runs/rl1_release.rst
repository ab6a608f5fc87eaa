RL1: the release run from a clean checkout (in progress)
========================================================

The release run is ``make signoff`` in a checkout of its own, with an empty
build folder, then ``signoff run --release`` for each configuration. This
record says how far it went; it is not finished.

Start
-----

- A first start at commit 41974f9 stopped after the lane's floorplan:
  ``make -j2`` had passed its job server to the flow, whose floorplan rules
  are not safe in parallel::

     make[2]: *** No rule to make target '.../vpu_lane/base/2_1_floorplan.sdc', needed by '.../vpu_lane/base/2_floorplan.sdc'.  Stop.

  The ``signoff`` rule now builds the two partitions as two makes of their
  own, side by side, without ``-j`` (commit 1d38a97).
- The build folder was emptied, and ``make signoff`` started again at commit
  1d38a97 on 2026-12-22 at 01:03 UTC, 6 threads a level.
- While the partitions were building, the checkout was moved to later
  commits (2cd8acb, 8af588a). They change the B0 ECO procedures
  (``flow/scripts/eco_metal.tcl``), the project's GDS XOR
  (``scripts/gds_xor.py``), ``signoff/pending``, documents and records;
  none of them is an input of an A0 level (``scripts/restamp.sh`` leaves
  ``eco_metal.tcl`` out of A0's inputs), and the B0 and sign-off steps
  that read them had not started.

Progress
--------

The partitions repeat run R1 so far: the lane's detailed route went 13,779
and 2,401 violations in its first two iterations, the permute unit's
17,936 and 4,993, as in R1.

(The rest of this record is written when the run goes on.)
