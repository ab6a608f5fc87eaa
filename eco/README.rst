B0 stepping
===========

B0 is the metal-only respin of A0. Its RTL is A0's frozen RTL with the two
patches in this folder applied. Each patch changes one kept module, so that
the change maps onto spare gates beside that module's instance in the routed
A0 database.

===================  ============================  =========================================
Patch                Module (level)                Change
===================  ============================  =========================================
``b0_top.patch``     ``vpu_pair_conflict`` (top)   two sources naming one register are no
                                                   bank conflict, so the three source-pair
                                                   nets change
``b0_lane.patch``    ``lane_round`` (lane)         an exact half rounds to even
===================  ============================  =========================================

The rules are in the plan (*Lherzolite-VPU plan*, sections Steppings,
Operations and Read steps). The files in ``rtl/`` stay as they are, so that
make still rebuilds A0.

Building and testing B0
-----------------------

``make rtl-b0`` copies ``rtl/`` to ``build/b0/rtl`` and applies both patches
there. It stops if a hunk does not apply exactly, without fuzz or offset,
since that means the frozen file has changed. The copy is made again whenever
a file in ``rtl/`` or a patch changes.

The reference model takes the stepping as an option, and B0's expected
results are kept beside A0's in ``tests/cases`` with the prefix ``b0_`` (the
segment and store files; both steppings run the same bundles and loads).
Write them again after a change to the model or the generator:

.. code-block:: sh

   python3 model/gen_cases.py
   python3 model/gen_cases.py --stepping B0

The testbench reads B0's expectations when it is given ``+stepping=B0``.
Sign-off runs it on B0's RTL through ``designs/vpu_top_b0.json``:

.. code-block:: sh

   make rtl-b0
   signoff run signoff/vpu_top_b0.toml --only design,bench

The unit tests take the stepping as their first argument:

.. code-block:: sh

   bash tests/read_sched/run.sh B0
   bash tests/narrow/run.sh B0

Status
------

The RTL patches, the model, the test cases and the function checks of B0 are
done. ``signoff/vpu_top_b0.toml`` configures only the function checks so far,
so B0's layout is not signed off.
