Data flow of the top in release 1.5
===================================

The top ``mitosis_hdr`` is laid out flat, so only its registers keep the
name of their unit. Where a unit's logic, repeaters and clock buffers stand,
and how much each unit passes to the others, the layout does not tell. We
mapped every placed cell of release 1.5's routed top (run ``clean-j``,
commit ``b6eb732``) to one of 27 units and weighed the nets between them
with the sign-off's workload activity, to see which units the placement
keeps apart although they exchange the most. Nothing was built or changed.

``make unit-map`` (``scripts/unit_map.py``) made the figures below from the
run's final DEF, the cell, SRAM and tile LEFs and the activity file of the
top's sign-off. ``runs/reports/unit_map_1.5.txt`` and
``runs/reports/unit_map_1.5.png`` are its summary and picture
(``build/checks/unit_map/unit_map.txt`` and ``unit_map.png``), with the draft
placement table's boxes drawn in.

Method
------

Registers and clock gates go to a unit by the patterns of their names, which
the script keeps in one table. Each line buffer is split three ways: its
write queues (``bank[*].u_queue``), its pair words (``pair_*`` with
``phase``, ``slot`` and their clock gates) and its SRAM bank logic (write
addresses, word and row counts, credits and the SRAM clock gates). The
window and reference aligners form one unit, as do the patch reader and
aligner, the descriptor and block queues, and the stall enable and reset
pipeline.

Every other cell goes by its connections. A net is taken together with the
repeaters behind it, as a tree from the root driver to its loads, and a tree
of n loads adds 1/n to every cell on it for the unit of each assigned cell on
it. Starting from the registers, the cell with the strongest score is
assigned next, until none is left. Clock, scan-enable and reset trees, scan
inputs and the 22 trees of more than 256 loads are left out of the scores.
Repeaters are the data buffers and inverters that
``scripts/top_repeaters.py`` counts, and they go with the unit at their
tree's root. Clock and scan-enable buffers go with the registers they reach:

===================================  ======  ================================================
Cells                                 Count  Assigned to
===================================  ======  ================================================
registers and clock gates            18,995  the unit their name matches
scan lockup latches                      75  the unit of the registers on their clock net
logic                                20,798  the unit of its strongest connection
tie cells                                22  the unit of most cells on their net (they tie
                                             the SRAM clock gates' scan enables)
repeaters behind a unit's cell       26,951  that cell's unit
repeaters behind a pin or macro       1,547  the unit they feed most
repeaters from T3 to T4                 583  the broadcast, which starts the reference
                                             chain
repeaters from ``scan_in`` pins         151  the unit of the nearest register
scan-enable buffers                   1,500  the unit whose registers they reach most
clock buffers                           935  the unit whose registers they reach most, an
                                             SRAM's clock pin counting for its bank logic
spare cells                             842  a unit of their own
all                                  72,399
===================================  ======  ================================================

The 1,500 scan-enable buffers include 22 repair buffers inside the
scan-enable tree, which the release 1.5 record counts among its 29,254 data
repeaters, so the map has 29,232.

The activity file gives toggle rates by pin (``INST.PIN``) and port, not by
net, so a tree is weighed at the rate of its root's output pin. Once the
DEF's backslashes and the file's Tcl escapes are taken out, all 43,768 tree
roots have an entry, and on 2,000 nets sampled across the DEF every load
pin's rate equals its driver's. No tree was left without activity. A cycle is
1/1.0989 GHz, half the clock pin's 2.1978e9 toggles a second, which is 0.1%
longer than the 909 ps period. Places are in um from the die's lower left
corner, at a cell's centre, a pin's place or, for the SRAMs and tiles, the
macro's centre.

Units
-----

Cells and placed area by class (the 302 clock gates, 84 um2, and the 842 spare
cells, 100 um2, are left out of the table):

===============================  =========  =====  ======  =====  =========  =====  =============  ===
Unit                             Registers    um2   Logic    um2  Repeaters    um2  Clock buffers  um2
===============================  =========  =====  ======  =====  =========  =====  =============  ===
input stage                          1,217    443   1,573    182      2,090    135             81   12
normalizer and word packer             449    163   2,437    346      1,421     91             13    3
ref write queues                     2,091    762   1,471    203      1,333    102             46   14
ref pair words                         204     74      27      3        420     25              7    2
ref SRAM bank logic                     73     26     187     21        104      6              9    2
alt1 write queues                    2,365    861   1,766    250      2,814    242             95   19
alt1 pair words                        207     75      27      3        470     31              7    2
alt1 SRAM bank logic                   101     36     236     27        196     11             19    4
alt2 write queues                    2,369    862   1,758    244      2,333    189            127   24
alt2 pair words                        206     75      34      3        649     42              8    2
alt2 SRAM bank logic                    98     35     236     26        178     10             15    2
alt3 write queues                    2,368    862   1,760    244      2,002    165            134   24
alt3 pair words                        206     75      33      4        704     47             11    2
alt3 SRAM bank logic                    98     35     235     26        174     10             14    2
read issue                             279    102     731     84      1,527    107             24    5
read capture                         1,441    525   1,043    148      3,740    246             33    9
window and reference aligners          496    181   1,430    198      1,005     56             16    4
broadcast                              497    181       4      0      4,417    323             20    5
search sequencer                       130     47     312     41        299     20              3    1
stall enable and reset pipeline         15      6       2      0        219     17              2    0
result collector                       142     51     248     31        492     32              7    2
consensus                               93     34      48      6        180     13              3    1
patch reader and aligner               469    170   2,958    378      1,641    112             22    5
descriptor and block queues            645    235   1,104    152        755     51             18    5
output FIFO                          2,409    876   1,150    166      1,229    100            195   38
output stage                           100     36      10      1        340     23              6    1
all units                           18,768  6,831  20,820  2,787     30,732  2,205            935  188
===============================  =========  =====  ======  =====  =========  =====  =============  ===

Where they stand. The broadcast and the aligners each have two clusters of
registers: the window rows in the hub near (145, 195) and the reference rows
in the north strip over T0 near (30, 390), so their centres fall between.

===============================  ===============  =====================  =================  =====================
Unit                             Register centre  Registers, 10-90% box  All cells' centre  All cells, 10-90% box
===============================  ===============  =====================  =================  =====================
input stage                      79, 190          64, 165 to 108, 211    83, 192            63, 166 to 110, 212
normalizer and word packer       99, 180          84, 162 to 112, 196    95, 178            80, 163 to 112, 194
ref write queues                 90, 264          73, 245 to 106, 284    90, 270            74, 246 to 105, 296
ref pair words                   110, 236         105, 229 to 116, 244   107, 237           99, 230 to 115, 246
ref SRAM bank logic              88, 268          76, 219 to 100, 288    87, 275            76, 220 to 99, 289
alt1 write queues                139, 266         121, 241 to 157, 311   138, 282           124, 243 to 154, 346
alt1 pair words                  119, 236         112, 230 to 126, 244   122, 240           113, 231 to 136, 252
alt1 SRAM bank logic             136, 302         111, 218 to 165, 378   140, 314           112, 219 to 165, 386
alt2 write queues                72, 69           35, 17 to 92, 145      76, 76             42, 20 to 92, 144
alt2 pair words                  106, 141         91, 103 to 115, 154    97, 131            85, 99 to 112, 153
alt2 SRAM bank logic             84, 124          65, 31 to 103, 212     84, 117            52, 28 to 104, 212
alt3 write queues                154, 69          133, 17 to 190, 146    150, 74            133, 18 to 184, 145
alt3 pair words                  118, 142         110, 106 to 134, 154   128, 130           115, 92 to 140, 153
alt3 SRAM bank logic             132, 124         113, 33 to 150, 213    134, 119           113, 30 to 165, 213
read issue                       113, 209         88, 92 to 139, 337     115, 226           86, 94 to 142, 353
read capture                     117, 217         83, 156 to 142, 354    116, 222           83, 154 to 139, 367
window and reference aligners    104, 270         28, 181 to 151, 391    109, 258           33, 180 to 150, 391
broadcast                        104, 269         20, 179 to 156, 389    113, 196           53, 30 to 166, 324
search sequencer                 85, 218          67, 212 to 101, 225    94, 219            73, 214 to 108, 225
stall enable and reset pipeline  99, 230          79, 208 to 135, 262    106, 201           77, 91 to 142, 282
result collector                 67, 229          62, 216 to 74, 254     78, 217            61, 143 to 148, 285
consensus                        69, 240          63, 229 to 75, 260     69, 245            62, 230 to 75, 263
patch reader and aligner         86, 281          69, 230 to 104, 308    101, 281           81, 200 to 124, 340
descriptor and block queues      74, 245          64, 217 to 91, 289     75, 245            64, 217 to 91, 288
output FIFO                      123, 366         61, 309 to 184, 397    120, 362           62, 308 to 182, 396
output stage                     137, 360         86, 311 to 189, 392    145, 329           86, 259 to 186, 390
===============================  ===============  =====================  =================  =====================

Exchanges
---------

Summed over every pair of ends that a tree joins, 2,384 bits a cycle stay
inside a unit and 1,163 pass between different ends. The largest of those,
with the average place of their drivers and loads and the distance between
the two:

=============================  =============================  ====  ============  ==========  ========  =====
From                           To                             Nets  Bits a cycle  Drivers at  Loads at  Apart
=============================  =============================  ====  ============  ==========  ========  =====
read capture                   window and reference aligners   873         125.6  117, 240    111, 252     18
read capture                   patch reader and aligner        738          98.6  110, 252    111, 245      8
broadcast                      west tiles                      496          71.8  104, 269    29, 257      87
window and reference aligners  broadcast                       496          71.8  104, 270    104, 269      2
normalizer and word packer     alt1 pair words                 196          58.6  106, 182    117, 236     64
normalizer and word packer     ref pair words                  196          58.6  106, 182    111, 235     57
normalizer and word packer     alt2 pair words                 196          58.6  106, 182    107, 143     40
normalizer and word packer     alt3 pair words                 196          58.6  106, 182    117, 143     50
ref SRAMs                      read capture                    256          52.0  88, 356     80, 360      11
broadcast                      east tiles                      301          48.0  152, 194    196, 205     55
west pins                      input stage                     101          46.2  0, 168      63, 177      73
input stage                    normalizer and word packer      115          38.7  77, 179     89, 178      12
alt2 SRAMs                     read capture                    384          32.1  88, 76      105, 162    104
alt3 SRAMs                     read capture                    384          31.8  137, 76     136, 164     90
alt1 SRAMs                     read capture                    384          30.9  137, 334    136, 227    109
output FIFO                    output stage                    100          29.7  129, 365    137, 360     12
output stage                   east pins                       100          29.0  137, 360    225, 255    192
patch reader and aligner       output FIFO                     196          24.8  108, 354    122, 366     26
west tiles                     east tiles                      195          23.8  29, 73      196, 73     168
alt2 write queues              alt2 SRAMs                      396          20.3  75, 70      88, 76       18
alt3 write queues              alt3 SRAMs                      396          20.3  152, 70     137, 76      20
alt1 write queues              alt1 SRAMs                      394          20.0  139, 268    137, 334     67
=============================  =============================  ====  ============  ==========  ========  =====

Ranked by bits times distance, the broadcast into the west tiles comes first
(6,228 bit-um a cycle), then the output stage to the east pins (5,571), the
reference chain from T3 to T4 (3,994), the normalizer to the alt1 pair words
(3,742) and the alt1 SRAMs to read capture (3,376), of 56,693 in all. The
broadcast's and the chain's distances are set by where the tiles stand.

What the map shows
------------------

The read side keeps its heaviest traffic short. Read capture passes 126 bits
a cycle to the aligners and 99 to the patch reader and aligner at 18 and
8 um, and the aligners feed the broadcast registers beside them. The read
data of the SRAMs is another matter. The reference group's capture registers
stand beside their SRAMs (11 um), but those of the three alternate groups
stand in the hub, 90 to 109 um from their SRAMs, on about 31 bits a cycle
each.

On the write side the normalizer sends 58.6 bits a cycle to each line
buffer's pair words, which stand at the hub's north and south edges 40 to
64 um away, and the pair words pass about 10 bits a cycle on to their write
queues. The southern write queues stand beside their SRAMs (18 and 20 um),
the northern ones in the hub, 67 um (alt1) and 88 um (reference) from theirs.
The placement thus keeps the pair words near the normalizer, whose bus is
the busiest, and puts the distance on the quieter hops after them: pair words
to write queues in the south (76 and 84 um), write queues to SRAMs in the
north.

The output path has the longest well-used connection on the map. The output
FIFO and the output stage stand together in the north (12 um apart), and the
stage's 29 bits a cycle travel 192 um to the ``m_axis`` pins at y 238 to
262 um. The FIFO's input, 24.8 bits a cycle from the patch unit, runs only
26 um, because the logic that drives it stands in the north too. The output
stage's ten logic cells (valid, last and user) stand at (88, 285), away from
both its registers and the pins.

Placement check
---------------

``make unit-placement`` ran on the same DEF with the draft table in
``flow/mitosis_hdr_placement.tsv``, which puts the output FIFO (two boxes)
and the output stage on the hub's east side, level with the ``m_axis`` pins,
and keeps the consensus where it stands. It fails on the two output groups,
as it should, and passes the consensus::

    group                registers  outside  farthest  centre          farthest register
    output_fifo               2398     2398     140.7   122.9,365.7    u_output_fifo.g_bank[0].g_entry[6].beat[88]$_DFF_P_
    output_stage               100      100     141.5   137.3,359.6    u_output_stage.m_axis_tdata[69]$_DFF_P_
    consensus                   92        0       0.0    68.5,240.2    -
    unit placement: FAIL, 3 groups, 2590 registers in them, 2 faults

The report also gives the share of each unit's logic and repeater area
inside its group: none of the FIFO's logic and 23% of the output stage's
repeaters, against 100% and 82% for the consensus. The draft table is a test
input and will be replaced by the floorplan's own.

What was not measured
---------------------

* Distances are between average places of drivers and loads, not routed
  wire, and a macro's centre stands for its pins.
* The logic's units come from a rule on the connections, not from the RTL
  hierarchy, which synthesis flattened. It was checked on small made-up
  layouts (``tests/test_unit_map.py``) and by eye on the picture, not cell by
  cell.
* The activity is the bench's sustained workload alone. Scan, reset and
  clock nets carry no exchange.
* The 151 repeaters from the ``scan_in`` pins have no unit of their own and
  follow the nearest register.
* No placement was tried. The layout flow does not read the placement table
  yet.
