V6 spacing in the supply grid
=============================

Run signoff-81e7541 failed one rule of the deck that a stock ASAP7 block
does not::

    drc rule/V6.S.1-2-3 fail 5948 of 'Min. spacing between V6 : 45nm' at
    (239.66, 134.46) in naics, (239.66, 129.06) in naics, (239.66, 132.84)
    in naics and 5945 more

Every marker lay in a via stack of the grid. The stacks from the M2 rails
and from the SRAMs' M4 supply pins up to the M9 straps were two cuts wide,
and the grid generator placed the two V6 cuts of each array 34 nm apart,
where the deck asks 45 nm. A trial floorplan with the V6 cuts split at a
78 nm pitch on the rail stacks gave single cuts 78 nm apart (14,263 arrays
of two became 28,526 single cuts), with the SRAM stacks (2,530 arrays)
still to follow.

Fix: both connections that stack through V6, the rails' (M2 to M9) and the
SRAMs' (M4 to M9), split their V6 cuts at 78 nm in the floorplan, so that
each cut stands alone 46 nm from the next.

Result: the deck of run signoff-0ad52b5 had finished 94 of its 208 windows
when the session ended, and none of them held a ``V6.S.1-2-3`` marker (in
run signoff-81e7541 the markers lay spread over the whole grid). The rest of
the deck, and the comparison of every class with a stock block's, were not
read.
