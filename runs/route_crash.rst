=============================================
Run record: detailed routing on the first stack
=============================================

The first routed attempt used the derived stack of commit 6b4c0ae, which
removed M8, M9 and V7 to V9 but kept the kit's Pad layer. Global routing
finished without overflow (16% of the resources used, M7 at 0.2%), with setup
slack +47.8 ps and hold slack +14.4 ps at SS and FF after repair, on 52,830
cells.

Detailed routing stopped in track assignment, twice at 6 threads and twice at
4 threads on a copy of the database::

    [INFO DRT-0181] Start track assignment.
    Signal 11 received
    drt::FlexTAWorker::assignIroute_availTracks(drt::taPin*, int&, int&, int&)

Removing the Pad track grid before routing did not help. In the derived
technology Pad is a routing layer placed directly above M7 with no cut layer
between them, since V9, its only via, is removed. The router expects routing
and cut layers to alternate. Pad carries no shape in any block and is reached
only through V9, so the derived stack now removes it as well. The comparison
script still shows removals only, and the routing stack is M1 to M7 with V1 to
V6.
