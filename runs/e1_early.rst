E1: early constraint checks
===========================

``signoff run signoff/LEVEL.toml --early`` on each level's placed database
(P1, P2, P3), with ideal clocks and no parasitics. It checks the lock, the
constraints against the specification's limits (periods, uncertainty, derates,
port budgets, drivers and loads), that every endpoint is constrained, that
every exception has a reason and matches, and the tap rule.

=============  =====  ======  ===========  ==========  =========  ==================
Level          lock   sdc     constrained  exceptions  placement  timed endpoints
=============  =====  ======  ===========  ==========  =========  ==================
vpu_lane       PASS   20/20   19/19        3/3         PASS       10,238
vpu_permute    PASS   20/20   19/19        3/3         PASS       3,494
vpu_top        PASS   21/21   19/19        3/3         PASS       6,654
=============  =====  ======  ===========  ==========  =========  ==================

The top's first early run failed with

::

    error run: corner TT: there is no file build/vpu_lane/results/asap7/vpu_lane/base/vpu_lane_typ.lib

because the partitions' abstracts were written for the slow and fast corners
only, while sign-off times the typical corner too. The abstract target now
writes a typical view as well (``TYP_LIB_FILES`` in ``flow/common.mk``), and
the run passes.

The two exceptions at each level are the case analyses that hold ``scan_en``
in each mode. The early run does not judge slack, clock latencies or what a
port delay counts from; those wait for the routed run.
