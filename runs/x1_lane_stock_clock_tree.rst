X1: lane clock tree with stock settings
=======================================

An exploratory run, to see what the clock tree stage needs before it is
written: the placed lane of P1 was taken through the stock ORFS clock-tree
step (``make orfs-vpu_lane TARGET=cts`` on a copy in another build folder),
with no change to the flow. It failed:

::

    [INFO RSZ-0046] Found 2125 endpoints with hold violations.
    ...
    [INFO RSZ-0032] Inserted 5854 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tree builder put the eight SRAMs' 42 clock pins on a macro tree of their
own and the 413 register sinks and 26 clock gates on another. The worst setup
path after the tree read -336 ps, into the load buffer (``data_q``), and the
hold misses reached -386 ps at the same registers.

Cause: the port budgets are written against the mean clock arrival, which
before the tree is the ideal clock. Once the tree is built, every registered
input (the TCM load slice, ``perm_res``, the issue controls) sees the
registers' insertion delay against an input delay that still counts from an
ideal edge, so repair chases hundreds of picoseconds of false hold on about
700 input bits.

What the clock-tree stage therefore needs, as the closing notes of the
sign-off command also describe: build the tree with ``SKIP_CTS_REPAIR_TIMING =
1``, set ``::clock_tree_built 1`` and source the constraints again in
``POST_CTS_TCL`` so that ``at_mean_arrival`` gives the tree's reference pin,
then repair; take the SRAMs' clock pins off the macro tree and hang them on the
register tree; and set the clock wire's RC for M5. Nothing from this run is
kept.
