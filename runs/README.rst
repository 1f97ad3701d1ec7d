Layout runs
===========

Each run below went from synthesis at least to placement; the later ones started from the placed
database of ``make place``. Setup WNS and TNS are the slow corner's and hold WNS the fast corner's, from the flow at the stage
reached (extracted parasitics once routed). Overflow is the global router's, DRC the router
checker's markers after fill, area the standard-cell area without fill (macros add 1,205,201 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - place-trial
     - 2026-12-25
     - placement
     - 0.232
     - 0.000
     - n/a
     - n/a
     - n/a
     - about 1,470,000
     - uncommitted
   * - place-outline
     - 2026-12-25
     - placement
     - 1.013
     - 0.000
     - n/a
     - n/a
     - n/a
     - 1,475,907
     - uncommitted
   * - cts-distance
     - 2026-12-25
     - clock tree, three buffer distances
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - uncommitted
   * - macro-nearest-tap
     - 2026-12-25
     - clock tree and repair
     - 1.382
     - 0.000
     - 0.100
     - n/a
     - n/a
     - n/a
     - uncommitted
   * - macro-branch-walk
     - 2026-12-25
     - clock tree and repair
     - 1.574
     - 0.000
     - 0.100
     - n/a
     - n/a
     - n/a
     - uncommitted
   * - first-final
     - 2026-12-25
     - GDS, hand-off views
     - 1.332
     - 0.000
     - 0.060
     - 0
     - 0
     - about 1,548,000
     - uncommitted
   * - final
     - 2026-12-25
     - GDS, hand-off views
     - 1.400
     - 0.000
     - 0.066
     - 0
     - 0
     - 1,550,474
     - uncommitted

Records
-------

- First synthesis, outline and placed timing: runs place-trial and place-outline.
- Register comparison with the RTL: runs signoff-1 and rtl-packed.
- Clock tree without a fixed buffer distance: run cts-distance.
- Early clocks for the SRAMs: runs macro-nearest-tap and macro-branch-walk.
- Shift-mode hold, port buffers and scan outputs: runs first-final and final.

On the final run the sign-off groups timing (58 of 58 items) and layout (30 of 30) pass. The group
logic passes size, equiv and crossings, and fails structure (mac_data[0] is never read) and rtl
(148 registers of ``u_lane*.u_map.far_word`` differ from the RTL, while equiv holds the routed netlist
equal to synthesis). The decks were not run.
