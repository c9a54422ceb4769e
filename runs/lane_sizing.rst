Regenerator lane count
======================

The number of regenerator lanes is the block's sizing parameter. It was set from the cell counts of
the first full syntheses, to come nearest the planned 82,000 cells while keeping three iterations
within the shortest 8K symbol, which needs six lanes or more.

The regenerator alone, synthesized at the slow corner with the flow's register and cell rules:

=====  ======  ================
Lanes  Cells   714 ps
=====  ======  ================
2      18,869  met
4      27,447  met
6      39,517  met
8      47,529  met
12     67,177  missed by 53 ps
=====  ======  ================

A lane costs about 5,000 cells, and the shared part (coefficient products, window rotation and
residual writer) about 11,400.

The whole block:

=====  ======================  ============================  ==========================
Lanes  Cells                   Source                        Cycles a symbol (workload)
=====  ======================  ============================  ==========================
8      93,071                  trial synthesis at d2f423f    945,007
8      97,406                  flow run rtl_dfb583a          not measured
7      87,753                  trial synthesis               not measured
6      87,954                  trial synthesis               1,207,660
6      85,173                  flow run rtl_f1f440a          1,207,660
=====  ======================  ============================  ==========================

Even six lanes give more than the planned 82,000 cells, because the transform engine (23,100
cells against a plan of 15,000) and the weight, equalizer and slicer units (11,500 against 8,000)
came out larger than planned. Six lanes are therefore used, and the planned size is corrected to
about 85,000 cells. The limit of 1,254,000 cycles a symbol is met with 3.7% to spare.
