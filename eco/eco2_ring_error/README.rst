ECO 2, ring address error flag
==============================

ECO 2 adds ``STATUS`` [9] ``ADDRESS_ERROR``, its clear by ``CONTROL`` [2]
``CLEAR_ERROR``, and ``STATUS`` [15:12] ``REVISION`` = 1 to the ring node
(*Balakar-SDD interface*, Register ring). It is a change of the metal layers
on release 1.3's top, made with the spare cells that release placed.

The released sources stay as they are. The patches here change a copy of
``rtl``, ``model``, ``tb`` and ``designs`` in ``build/sdd_top_eco2/src``, in
the order ``rtl.patch``, ``model.patch``, ``tb.patch`` (``make
eco2-sources``). The layout change is the stage in ``flow/sdd_top_eco2``.
