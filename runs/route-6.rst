route-6: global route of cts-9, stopped on overflow
===================================================

The routing stage of route-4, unchanged, on cts-9 (place-11, R control
pins over the cache channel), six threads. The router needed 80 extra
iterations against route-4's 13 and ended with overflow after the last::

   Total          6462186       2490742           38.54%             3 /  1 / 13
   [INFO GRT-0018] Total wirelength: 1697400 um
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
   [ERROR GRT-0116] Global routing finished with congestion.
   8772.18 s elapsed, 3771372 kB peak

=====================  ===========  ===========
Figure                 route-4      route-6
=====================  ===========  ===========
Wire length (um)       1,515,926    1,697,400
Usage, all layers      34.20%       38.54%
Usage M5               22.08%       30.55%
Usage M7               16.66%       22.05%
Overflow               0            13
=====================  ===========  ===========

The wire grew by 12%, which the move of twelve pins by about 48 um alone
does not explain; the tree of cts-9 and its hold cells on the R inputs
differ from cts-8's too, and the two were not separated. The stage stopped
before its repair, so the legalization moves that place-11 was made to
reduce were not measured. The congestion map was not read.
