ECO stages of earlier releases
==============================

The two functional ECOs of the top are kept here as they ran, each with its
patches, lockstep bench, flow stage and, for ECO 1, its sign-off
configuration. Neither the build nor CI reads these files, since releases
1.3 and later take lane erasure into the top's sources and release 2.0 and
later take the address error flag, each with a new layout.

.. list-table::
   :header-rows: 1

   * - Folder
     - Release
     - Commit
     - Where the files stood at that commit
   * - ``eco1_lane_erase``
     - 1.2
     - 40f33b1
     - ``eco/eco1_lane_erase``, ``flow/sdd_top_eco1``,
       ``signoff/sdd_top_eco1.toml`` and its limits,
       ``constraints/sdd_top_eco1.modules.sdc``
   * - ``eco2_ring_error``
     - 1.4
     - 8e3d77a
     - ``eco/eco2_ring_error``, ``flow/sdd_top_eco2``

Each runs from a checkout of its commit, as its own README describes there
(``make signoff`` rebuilds the release with its ECO stage).
