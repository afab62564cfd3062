Trial synthesis at OPTION_SLOTS = 8
===================================

The first synthesis of the complete RTL (commit 4ee9593), at the slow corner
with the technology LEF for wire estimates and the 6.45 ns clock, with
registers kept one for one with the RTL, gave these figures (``make synth``
and ``make synth-modules``; reports under build/synth/):

============================ =============
Figure                       Value
============================ =============
cells, flat (with 13 macros) 53,378
registers                    17,023
clock gates                  41
area, total                  2.364 mm2
area, macros                 1.178 mm2
area, standard cells         1.186 mm2
area, registers              0.834 mm2
estimated slack (synthesis)  met, 0.03 ns
============================ =============

The count kept by module (the by-module build keeps hierarchy, so it is
3,859 cells larger):

================= ====== ================= ======
Module            Cells  Module            Cells
================= ====== ================= ======
rag_pending       6,984  rag_counters      1,863
rag_walker        6,906  rag_config        1,428
rag_optwalk       6,480  rag_srctable        931
rag_ingress       5,569  rag_pfxtable        859
rag_fragtrack     3,614  rag_policy          851
rag_classify      2,276  rag_apb             566
rag_optslot (x8)  16,898 rag_guard (glue)  1,571
================= ====== ================= ======

Decision
--------

``OPTION_SLOTS`` is the only sizing parameter, and 8 is the top of its
accepted range. At 8 the design has 53,378 cells, about half of the planned
105,000, so 8 is the value nearest the plan and stays. The planned size in the
specification is corrected to the trial figure. Nothing is padded and no
function is cut.

The difference comes mostly from mapping: the 16-way selects map onto
``a22oi``/``nand4`` trees and the window copies are plain flip-flops, 17,023
in all, which are 35% of the cell area. Scan will add about 0.25 mm2 (17,011
flip-flops from 49.0 to 63.5 um2 each).

The locked limits give ``cells = 210000``, twice the requirements' 105,000.
The sign-off size check only bounds the netlist from above, so the figure is
listed as a project item in signoff/pending rather than changed.

The estimate's worst path before any repair is the option walk's S7 jump
table (-1.40 ns with ideal clocks and fan-out wires). Placed timing decides
whether it needs work.
