Komatiite-HBMC
==============

Komatiite-HBMC is the request side of an HBM3 controller in ASAP7. Its
documents are listed below.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - Specification
     - the design, its pipeline, slot and replay rules, address map, DRAM
       timing defaults, clocks, resets, scan, floorplan, power grid and
       measured figures
   * - Interface
     - every port and register of both levels, the address map, the DRAM
       timing rules and the outcome wherever requests meet
   * - Integration notes
     - pins, clocks, resets, bring-up, the data path's obligations, scan
       hookup and hand-off views
   * - Design review
     - the findings of the design review of the architecture plan and of
       later cases, with their fixes and covering tests
