LVS extraction time
===================

Sign-off's LVS extracts the GDS with Magic and gives the extraction 60
minutes, times the configuration's ``patience``. In the whole run of
release 1.0 (8b7ed2c, ``patience`` unset) the extraction took 49 minutes,
from the written input at 08:19:59 to the end of its log at 09:08:43. On
another machine of the same kind, with nothing else running, it had not
ended after 60 minutes and the run failed on LVS alone. The verdict
therefore sat at the edge of its time-out.

What Magic reads
----------------

Sign-off does not hand Magic the project's GDS as it is. It writes its own
copy (``lvs/extracted.gds``, 443 MB): the design's 258,872 instances as uses
of 83 cells, the memories and pads as their pins alone, and the top cell's
routing flattened, with every via cell resolved into its cuts. Fill is kept
only where it touches metal, and none of the project's does, so neither the
kit's fill cells nor the own fill reach the extraction, whatever form they
take in the GDS.

===========================  ===========
top cell of the copy         count
===========================  ===========
cell uses                    258,872
metal shapes, Metal1 to      3,715,546
TopMetal2
via cuts, Via1 to TopVia2    2,376,735
===========================  ===========

Of the uses, 141,379 are the core's filler cells. They carry the rows'
well and substrate ties (Activ and contacts), so they are part of the
layout and stay.

Timed reruns
------------

We ran Magic by hand on that copy with sign-off's own script and start-up
file, with a time stamp after each step, on one core beside other jobs.

========================================  ========  ===========  =======
input                                     read      extraction   total
========================================  ========  ===========  =======
sign-off's copy, as written               45.5 min  7.8 min      53.4 min
the same, cell uses only (no top shapes)  0.3 min   5.1 min      5.4 min
========================================  ========  ===========  =======

Reading the top cell's flat routing takes most of the time. The cell uses
read in seconds, and extracting them with their connections takes minutes.
The routing is what the layout is, and sign-off flattens it whatever the
GDS holds, so nothing can be cut from what Magic reads without changing
the layout.

The change
----------

``patience = 3`` in ``signoff/meerkat_toe.toml`` gives the extraction 180
minutes (every other time-out grows by the same factor). The 49 and more
than 60 minutes seen so far then leave over half of the time-out to spare.
In the whole run of e0b524e (*Whole sign-off run for release 1.0.1*) the
extraction took 47.5 minutes of its 180, from 20:37:34 to 21:25:03, beside
the decks, and LVS passed every item.
