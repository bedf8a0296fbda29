ECO scripts
===========

These scripts change a routed top after its release, with every cell of the release kept in place. Release 1.3 was made with them: it added the framing-break record to release 1.2's top as an all-layer ECO. Release 2.0 carries that function in the RTL, so main no longer builds release 1.2's top and the framing patch set is gone from it. Release 1.3 rebuilds from its own commit, 9389de5, whose ``eco/framing/eco.mk`` is the worked example of how these scripts are chained in make.

Since release 2.0 both levels hold spare cells (see "Spare cells" in the specification), so a small change can also be made in the metal layers alone, by connecting spares instead of adding cells.

Scripts
-------

.. list-table::
   :header-rows: 1

   * - file
     - role
   * - ``cone_patch.py``
     - the plan: every register input and port whose logic differs between the released synthesis and the new one, found by random simulation of both netlists, with the cone of new logic that drives it, written as a Tcl script of database edits
   * - ``eco.tcl``
     - the ECO round on the released final database: copies the cones in (names prefixed by ``ECO_PREFIX``, ``eco`` by default), sweeps the gates that then drive nothing, links new flip-flops into the scan chain of their nearest neighbour, places the new cells with every start cell locked, and routes the touched nets again; it writes ``anchors.txt``, ``added.txt`` and ``swept.txt``
   * - ``repair.tcl``
     - repair on sign-off's parasitics, as the final_repair stage does it, with every start cell locked and untouchable
   * - ``frozen_except.py``
     - writes the swept cells as the ``except`` list of the sign-off configuration's ``[frozen]`` table, or with ``--check`` fails if the list there differs
   * - ``chain_report.py``
     - the changed top's chain report for the scan shift check: the released report with the new flip-flops counted into their chains
   * - ``port_trace.sv``, ``compare_traces.py``
     - a trace of every transfer at the top's ports, bound into the bench, and the comparison of the released and the changed design's traces, with the differences that the change is allowed (``--read-bits``, ``--new-index``)
   * - ``changed_area.tcl``
     - pictures of the changed area, before and after

An ECO is done as follows. The changed RTL is synthesized as the release was. ``cone_patch.py`` compares the two netlists and writes the cones. The ECO stage runs ``eco.tcl`` on a copy of the released final database, its DEF is extracted by sign-off's extractor, ``repair.tcl`` mends timing on those parasitics, and the flow's final stage fills and writes the result. The swept list goes into the sign-off configuration with ``frozen_except.py``. The equivalence proof then compares the ECO's netlist with the changed RTL, and the bench runs on both RTLs with ``port_trace.sv`` bound in, for ``compare_traces.py``.
