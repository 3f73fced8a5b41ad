.. ============================================================================
.. eco_supply.rst : release 1.0.1 supply ECO and its sign-off
.. ============================================================================

==========================================
Release 1.0.1 supply ECO sign-off (run 30)
==========================================

1 Fault
=======

Release 1.0 had supply metal outside both outlines. At both levels the VSS
TopMetal1 straps ran 0.63 um past the south and north die edges, and the
abstracts' pins and obstructions covered the same range, so neither level
could be abutted or placed against the core edge. The top's VSS TopMetal2
strap at y = 2158 um was 2 um wide and ran from x = 163.7 to 3189.9 um,
so the chip grid could not feed it.

The outline extents of release 1.0, read from the GDS of run 29 by
``scripts/outline_extents.py``, are listed below for the partition. The
top showed the same figures on the same layers.

===== ========= ================================================ ==================
layer name      past the outline (um)                            area outside (um2)
===== ========= ================================================ ==================
1/0   Activ     south 0.150, north 0.150                         521.35
6/0   Cont      south 0.080, north 0.080                         92.68
8/0   Metal1    south 0.220, north 0.220                         775.63
10/0  Metal2    south 0.145, north 0.145                         12.81
14/0  pSD       south 0.180, north 0.180, west 0.070, east 0.160 651.80
19/0  Via1      south 0.095, north 0.095                         4.33
30/0  Metal3    south 0.100, north 0.100                         9.26
31/0  NWell     west 0.240, east 0.240                           90.23
50/0  Metal4    south 0.145, north 0.145                         12.81
67/0  Metal5    south 0.310, north 0.310                         28.72
125/0 TopVia1   south 0.210, north 0.210                         8.47
126/0 TopMetal1 south 0.630, north 0.630                         67.01
===== ========= ================================================ ==================

Via2 to Via4 reach 0.095 um past the edges like Via1, and the pin
datatypes follow their layers.

2 Cause
=======

Both floorplans make the core equal to the die, so the rows run from the
south edge to the north edge and the outermost Metal1 followpin rails,
both VSS, are centred on the outline. The grid stage centres a stack of
vias from Metal1 to TopMetal1 on every rail that a TopMetal1 strap
crosses, including these two: five 0.19 um cuts on each of Via1 to Via4, a
0.62 um Metal5 patch and two 0.42 um TopVia1 cuts. The strap is then
lengthened to enclose the TopVia1 cuts by 0.42 um, which takes it to
0.21 + 0.42 = 0.63 um past the edge. The partition's straps end at the
outline only where no such stack sits. The VDD straps start at the first
VDD rail, 3.78 um inside, and stay inside.

The top's TopMetal2 straps (4 um, 40 um pitch for each net, offset 10 um)
end with a VDD strap at y = 2150 um. North of the last partition the
TopMetal1 straps are short stubs over two rows of top cells, and no VSS
TopMetal2 strap crosses them. The grid generator then adds a strap where
blocks cut the straps short, and draws it only between the outermost stubs
that it joins.

The grid stage needs two changes at the next full layout, which is when
this ECO stage is dropped:

* Draw the stacks on the outermost rails on the rails' inner half, as the
  ECO does below, or inset the core by one row at the south and north
  edges, so that no rail lies on the outline. Only the inset also brings
  the cells' own rails, wells and implants inside (section 7).
* Carry the north VSS TopMetal2 strap to the west and east edges, or set
  the TopMetal2 offset so that a full strap of each net crosses the north
  rows.

The grid stage itself stays as released, because the ECO starts from its
output.

3 ECO
=====

``flow/eco_supply.tcl`` reads each level's routed DEF of release 1.0,
rebuilt from the committed scripts, and changes only supply shapes:

* Each stack on an outermost rail is drawn again with its cut rows on the
  rail's inner 0.22 um (cuts at 0.015 to 0.205 um from the edge, 0.05 um
  end and 0.005 to 0.015 um side enclosure), a Metal5 plate from 0.01 to
  0.94 um, and the TopVia1 pair at 0.42 to 0.84 um, which the strap
  encloses by 0.42 um from the outline inwards.
* TopMetal1 straps and supply pin shapes are clipped to the outline.
* The top's north VSS TopMetal2 strap and its pin are carried to both side
  edges, with two new TopVia2 cuts onto the VSS straps at x = 13.6 and
  89.2 um. The chip grid feeds it at both ends like the others, and
  sign-off's supply sources now include its ends.
* The router's check over 3 um bands along both edges names the signal
  nets that meet the new shapes (Metal5 wires on the track at 0.84 um and
  Metal3 wires at 0.42 um). Only those nets are routed again, and the
  check then finds nothing.
* The abstract writer bloats every layer to the layout's bounding box,
  which includes the Metal1 rails. ``flow/clip_abstract.py`` clips the
  obstructions above Metal1 to the outline. Metal1 keeps its true extent.

No cell is added, removed, resized or moved. The edits are listed below
(the stage writes them to ``eco/changes.txt`` and ``eco/rerouted.txt``).

================================== ============================ ===================================
edit                               rfi_partition                vsetin_rfi
================================== ============================ ===================================
edge stacks redrawn                40 south, 8 north            43 south, 43 north
TopMetal1 straps clipped           40 VSS, 1 VDD                82 VSS
supply pin shapes clipped          44 VSS, 1 VDD                4 VSS (Metal1 rail ends)
TopMetal2 strap carried to edges   none                         VSS at y = 2158 um, 2 TopVia2
router violations before routing   45                           46
signal nets routed again           12                           7
other nets moved by the router     none                         1 (net6129)
================================== ============================ ===================================

At the top the detailed router also moved one Metal5 wire of a
neighbouring net, net6129, by 2.4 um (from x = 374.4 to 376.8 um at
y = 201.6 um) to make room for net9049. That is a change that no supply
shape forced directly. The metal-only check lists it as a net whose
routing changed. The rerouted nets include one clock net
(clknet_0__00644_) and two APB port nets at the south edge (apb_penable,
apb_paddr[10]).

The pictures show the south end of the top's VSS strap at x = 164.8 um
in release 1.0 (runs/eco_edge_before.png) and release 1.0.1
(runs/eco_edge_after.png), Metal1 to TopMetal2 only. In 1.0.1 the stack
sits above the edge rail's centre line, and the Metal3 wire of
apb_paddr[10], which ran at y = 0.42 um across the stack, now runs at
1.26 um from x = 160.3 to 166.6 um.

4 Run
=====

Run 30 is the whole sign-off of commit 02d9dea from a clean checkout,
built from an empty build folder with eight layout threads::

    git clone vsetin-rfi clean && cd clean
    ln -s /var/cache/vsetin-rfi/r101 build
    make THREADS=8 signoff
    signoff run signoff/rfi_partition_eco.toml --release --out build/signoff/rfi_partition-eco_release
    signoff run signoff/vsetin_rfi_eco.toml --release --out build/signoff/vsetin_rfi-eco_release

The rebuilt release 1.0 DEF of each level is identical byte for byte to
run 29's, and the ECO's DEF to that of a first scratch ECO run. The own
checks ran at a later commit on the same build (section 6).

The verdicts of the sign-off command are listed below. The ECO's
configurations include the same locked limits as release 1.0, and add a
frozen table (netlist, placement, base layers, pin order, outline and
clock tree held to release 1.0's routed DEF) and four goals of their own:
no cell added, removed, resized or moved.

=========================== ============ ===================== =======================================
run                         verdict      checks                notes
=========================== ============ ===================== =======================================
rfi_partition-eco           SIGNOFF PASS 29 passed             frozen: 0 changes in 6 items
vsetin_rfi-eco              SIGNOFF PASS 30 passed             levels reads rfi_partition-eco's run
rfi_partition-eco, release  SIGNOFF PASS 30 passed             record within 2% of the recorded run
vsetin_rfi-eco, release     SIGNOFF PASS 31 passed             record within 2% of the recorded run
sky130 reference            PARTIAL      design, bench, size   168,387 cells, as in run 29
=========================== ============ ===================== =======================================

Sign-off's frozen check counts 14 rerouted nets in the partition and 9 in
the top: the signal nets of the table above and the supply nets.

5 Before and after
==================

The sign-off figures of release 1.0 (run 29) and release 1.0.1 (run 30)
are listed below, made by ``scripts/compare_runs.py`` from the two runs'
reports. Slack is the worst of each kind in each mode and corner.

======================= ============ ==============
rfi_partition figure    1.0 (run 29) 1.0.1 (run 30)
======================= ============ ==============
setup, func, slow (ns)  +0.718       +0.718
hold, func, slow (ns)   +0.250       +0.250
setup, func, typ (ns)   +2.686       +2.686
hold, func, typ (ns)    +0.161       +0.161
setup, func, fast (ns)  +3.630       +3.630
hold, func, fast (ns)   +0.104       +0.104
setup, shift, slow (ns) +30.682      +30.682
hold, shift, slow (ns)  +0.250       +0.250
setup, shift, typ (ns)  +32.994      +32.994
hold, shift, typ (ns)   +0.161       +0.161
setup, shift, fast (ns) +34.300      +34.300
hold, shift, fast (ns)  +0.104       +0.104
static IR drop (%)      0.103        0.103
DRC deck violations     0            0
DRC check               PASS         PASS
LVS check               PASS         PASS
router violations       0            0
die area (um2)          1,347,083    1,347,083
synthesized cells       31,341       31,341
placed cells            41,013       41,013
verdict                 PASS         PASS
======================= ============ ==============

======================= ============ ==============
vsetin_rfi figure       1.0 (run 29) 1.0.1 (run 30)
======================= ============ ==============
setup, func, slow (ns)  +0.557       +0.557
hold, func, slow (ns)   +0.578       +0.578
setup, func, typ (ns)   +2.520       +2.520
hold, func, typ (ns)    +0.308       +0.308
setup, func, fast (ns)  +3.034       +3.034
hold, func, fast (ns)   +0.177       +0.177
setup, shift, slow (ns) +1.289       +1.289
hold, shift, slow (ns)  +0.578       +0.578
setup, shift, typ (ns)  +3.657       +3.657
hold, shift, typ (ns)   +0.308       +0.308
setup, shift, fast (ns) +4.903       +4.903
hold, shift, fast (ns)  +0.177       +0.177
static IR drop (%)      0.331        0.331
DRC deck violations     0            0
DRC check               PASS         PASS
LVS check               PASS         PASS
router violations       0            0
die area (um2)          6,992,944    6,992,944
synthesized cells       25,683       25,683
placed cells            44,715       44,715
verdict                 PASS         PASS
======================= ============ ==============

The rerouted nets changed no worst path. The top's worst drops are
0.331% on VDD and 0.299% on VSS, at the south of the solver region
(x = 1110 to 1213 um, y = 155 to 166 um), in both runs. The north rows,
which the carried strap now feeds from both side edges, are not the worst
point in either run, and their own drop was not read out.

The supply shapes' extents against the outline in release 1.0.1, from the
same script, are listed below. Nothing above Metal1 reaches past either
outline. The rest is the standard cells of the outermost rows and
columns, and the Metal1 followpin rails that coincide with the cells'
rails.

====== ================================================ ================== ==================
layer  past the outline (um)                            partition (um2)    top (um2)
====== ================================================ ================== ==================
Activ  south 0.150, north 0.150                         521.35             524.81
Cont   south 0.080, north 0.080                         92.68              93.30
Metal1 south 0.220, north 0.220                         775.63             1423.07
pSD    south and north 0.180, west 0.070 to 0.100,      651.80             790.71
       east 0.070 to 0.160
NWell  west 0.240 to 0.270, east 0.240                  90.23              557.50
====== ================================================ ================== ==================

6 Own checks
============

The own checks ran on the build of run 30 at commit cb3908a, whose flow,
constraints and configurations equal those of commit 02d9dea, and all
passed in one ``make own-checks`` (doc/release_notes.rst, section 2.2).
The hand-off manifests name that commit and a clean work tree. The metal-only and outline
checks are new.

* ``make metal-only`` compares each level with release 1.0. It requires
  equal DEF components and equal netlist statements (the flow writes the
  ECO's netlist in another order, since its database was read from DEF),
  and an empty GDS XOR of every base layer. Below TopMetal1 it accepts a
  difference only within 1.5 um of the south and north edges or on the
  wiring of a net whose routing differs between the two DEFs
  (``scripts/changed_nets.py``). At the top the partition's cell is left
  out, since its own level compares it. It was seen to fail on a cell
  moved by one site, on a Metal2 rectangle in the middle of the die, and
  on a rectangle on a net that the list lacks (``make
  metal-only-selftest``, 7 cases). Before net6129 was found, it failed the
  top on that net's moved wire, and the ECO's own list of rerouted nets
  was replaced by the list of nets whose routing differs.
* ``make outline`` fails where anything above Metal1 reaches past an
  outline. It failed on release 1.0 at both levels (Via1 to TopMetal1, as
  in section 1) and passes on release 1.0.1.

The results of the other own checks on the build of run 30 are listed in
doc/release_notes.rst, section 2.

7 Not run or open
=================

* The Metal1 rails and the cells of the outermost rows reach 0.22 um past
  the south and north edges, and the row-end cells' wells and implants up
  to 0.27 um past the west and east edges. A metal-only change cannot
  move them. The abstract's Metal1 obstruction covers them, and the
  integration notes give the clearance.
* The grid stage is unchanged, so a fresh full layout repeats the fault
  until the changes of section 2 are made.
* net6129 at the top was moved by the router without a supply shape in
  its way.
* The drop in the north rows was not read out on its own.
* The deck DRC still treats the SRAMs and, at the top, the partition as
  black boxes, so the top's DRC does not see the partition's new edge
  stacks; the partition's own run does.
