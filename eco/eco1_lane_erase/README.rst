ECO 1, lane erasure
===================

These patches add the ``ERASE`` ring register and the clearing of a lane's
LLR words between its FIFO and its write crossbar (``rtl.patch``), the erase
option of the reference model with its unit test (``model.patch``), and the
erase runs of the testbench with its merged runs, so that the bench keeps
twelve (``tb.patch``). The released sources stay as they are. The build
applies the patches in that order with ``patch -p1`` to a copy of ``rtl``,
``model``, ``tb`` and ``designs`` in ``build/sdd_top_eco1/src``
(``make eco1-sources``).

``lockstep/`` runs the released testbench on the released top and on the top
after the ECO side by side and compares their outputs (``make
eco1-lockstep``).
