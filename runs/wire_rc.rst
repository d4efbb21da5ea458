Wire RC fitted to extraction
============================

Why
---

In the first full pass (runs/first_full_pass.rst) the flow's timing and
sign-off's disagreed by up to 2 ns on the same routed database. Three
causes were found by reading the flow's scripts and by sessions on the
routed databases:

- Every stage took its wire RC from the flow platform's correlation file:
  one set of values for both corners, 2 ohm a cut, and no corner's
  capacitance scale. Sign-off extracts with the kit's OpenRCX rules, at
  20 ohm a cut (Via1 to Via4), and scales capacitance by 1.12 at the slow
  corner and 0.88 at the fast one (the ``*C_UNIT`` of its SPEFs).
- The partition's timing views were written after ``extract_parasitics``
  without reading the extraction back. On the routed partition of the
  first pass the worst setup slack read +1.167 ns both before and after
  extraction in one session (wire capacitance 0 on the worst path's nets),
  against -4.240 ns at sign-off: the views carried no wire delay, and the
  top was balanced and repaired against them.
- Flat timing read the unscaled extraction at every corner.

Fit
---

``scripts/fit_wire_rc.py`` reads a routed DEF and a SPEF extracted from
the same database, measures each net's routed length on every layer and
its cuts, and fits capacitance and resistance per layer and resistance per
cut by least squares over the nets of 20 um or more. Commands and results
(commit 8d1981e, on the first full pass's routed databases):

Partition: ``scripts/fit_wire_rc.py build/mbf_partition/final.def
build/signoff/mbf_partition/parasitics/slow_1p08V_125C.spef`` (sign-off's
extraction; its 1.12 scale divided out)::

  nets: 51590 in both files, 22541 of 20 um or more fitted
  layer      length_um   c_fF_per_um   r_ohm_per_um
  Metal2          454199       0.16016         0.4418
  Metal3          850013       0.16942         0.4419
  Metal4          703485       0.16326         0.4355
  Metal5          736685       0.18657         0.4394
  cut        count       r_ohm
  Via1             99564      20.084
  Via2            114566      20.054
  Via3             32564      20.044
  Via4             17223      20.145
  capacitance: median error -0.018, 10% to 90% -0.164 to +0.190
  resistance: median error -0.000, 10% to 90% -0.002 to +0.002
  length-weighted mean: c 0.17091 fF/um, r (vias included) 2.3696 ohm/um

The same fit on the flow's own extraction (``build/mbf_partition/final.spef``,
unscaled) gave the same figures to the last digit.

Top: ``scripts/fit_wire_rc.py build/mbf_top/final.def
build/mbf_top/final.spef``::

  nets: 13379 in both files, 5251 of 20 um or more fitted
  Metal2          107535       0.16131         0.4372
  Metal3          408158       0.14221         0.4402
  Metal4           66096       0.17851         0.4370
  Metal5          569453       0.19713         0.4400
  TopMetal1          438      -0.19744         0.0006
  TopVia1             47       4.291
  capacitance: median error -0.056, 10% to 90% -0.238 to +0.232
  length-weighted mean: c 0.17310 fF/um, r (vias included) 1.3543 ohm/um

The top's TopMetal1 had too little signal wire to fit; it keeps the
technology LEF's values. Each level's values stand in its
``flow/LEVEL/setup.tcl`` (``layer_rc``, ``via_rc``, ``wire_rc``);
``apply_wire_rc`` in ``flow/lib/util.tcl`` sets them after each stage reads
its database, with each corner's scale.

Effect on one database
----------------------

The partition's tree database of the first pass (``4_cts.odb``), timed in
one session with estimates from placement: worst setup slack +0.87 ns with
no wire RC set (EST-0018: wire capacitance zero) and -2.21 ns (TNS
-32.3 ns) with the fitted values. The flow's own earlier setting (the
platform's file) was not timed on that database before it was rebuilt.
The worst path was the fill loop of SRAM1, which the RTL change of the same
commit removes.
