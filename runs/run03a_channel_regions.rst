====================================================
run03a: placement regions over the channels (failed)
====================================================

To keep each bank's capture and write-data registers beside its pins, the
macro step put every flop at most one gate from a macro pin (554 per bank pair,
75 to 106 per north-strip macro) into an inclusive region over the channel that
the pins face. Global placement stopped at once::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density -0.2400.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The placer counted 1,929 um2 of fixed area inside a 1,131 um2 channel region,
so it saw negative free space. Regions were dropped from the flow.

A later trial beside run03 moved the same registers (1,485 cells) into their
channels after global placement instead. Timing stayed at +4.4 ps and the
global route's overflow rose from 113 to 606, because the pin edges crowded.
That was not taken into the flow either.
