cts-9: the clock tree on place-11
=================================

``flow/cts.tcl`` unchanged, on place-11, six threads. From the stage's log,
the fast corner alone after its hold repair and then the slow corner
alone::

   worst slack max 133.47
   worst slack min 2.61
   worst slack max -124.46
   worst slack min 15.82
   tns max -1023.19
   Design area 29860 um^2 57% utilization.

=============================  ===========  ===========
Figure                         cts-8        cts-9
=============================  ===========  ===========
Setup WNS at SS (ps)           -18.8        -124.5
Setup TNS at SS (ns)           -0.12        -1.02
Hold WNS at FF, alone (ps)     +2.2         +2.6
Cells after the tree           110,837      111,319
=============================  ===========  ===========

The first hold repair (both corners in one session) reported 4,785 hold
buffers, where cts-8's stopped after 71 with -15.4 ps left, although the
area grew by 1.7% in both and the cell counts after the tree differ by
only 482. Every failing path now is an R data input into the fetch unit's
slot registers behind three HB4xp67 delay cells, each 150 to 200 ps at SS
on top of the 470 ps input budget::

   470.00  863.37 v input external delay
     8.98  872.36 v m_axi_rdata[403] (in)
   149.30 1021.66 v hold30131/Y (HB4xp67_ASAP7_75t_L)
   195.55 1217.21 v hold30048/Y (HB4xp67_ASAP7_75t_L)
    71.59 1288.79 v input26280/Y (BUFx4_ASAP7_75t_L)
   109.75 1398.55 v hold30049/Y (HB4xp67_ASAP7_75t_L)
           -124.46   slack (VIOLATED)

So the hold repair on the R inputs is the weak point of the tree stage.
These inputs may change at the mean clock arrival (minimum input delay 0)
and arrive up to 470 ps after it, and the repair builds their hold delay
from delay cells whose delay at SS is three to four times that at FF. One
delay cell of the right size per input, or a hold repair with a setup
margin, is the next change to try.
