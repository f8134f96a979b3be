Runs
====

Each decisive run of the flow has a short record in this folder. Each names
the tree and the make command it was run from.

.. list-table::
   :header-rows: 1

   * - Record
     - Design
     - Stages
     - Result
   * - ``skeleton_place.rst``
     - throwaway skeleton top with the real ports, wrappers and macro names
     - synthesis to placement
     - placed and legal, WNS -170.5 ps and TNS -38,184 ps at SS, no slew,
       capacitance or fanout violation
   * - ``rtl_place.rst``
     - the RTL at P = 10
     - synthesis to placement, early sign-off
     - placed and legal, +16.1 ps inside ``clk``, crossings not yet
       constrained, early sign-off PARTIAL with 5 of 5 groups passed
