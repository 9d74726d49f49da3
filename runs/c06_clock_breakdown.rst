Clock tree breakdown and three tree trials (c06)
=================================================

Runs r03 and r04 measured a routed core clock insertion delay of 3.8 to
4.6 ns at ss against the specification's 3.5 ns, and trial e02 4.491 ns
with 0.751 ns of skew. The floorplan estimate was 2.78 ns. Trial c06
built the tree of commit aadfa02 on run r05's placed database
(``3_5_detail_place.odb``) at 3 and 4 threads in a folder of its own,
stopped before the balancing chains, and traced the latest and the
earliest register clock pin level by level at ss. Parasitics are the tree
stage's placement estimate (clock wires as met4), so every figure here is
an estimate.

Where the time goes
-------------------

Before balancing, the sinks arrive between 2.537 ns (``u_w1`` clock pin
1) and 3.891 ns (``u_reference/phase_bits[217]``). The latest path, stage
by stage (delay from the stage's input to the next stage's input, with
the load that the stage drives):

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Delay (ns)
     - Load (pF)
     - Net span (um), loads
     - Input slew (ns)
   * - port to pin inverter
     - input driver
     - 0.159
     - 0.044
     - 19, 1
     - 0.204
   * - pin inverter to root
     - ``clkinv_16``
     - 0.575
     - 0.494
     - 2,780, 2
     - 0.204
   * - root to column
     - ``clkinv_16``
     - 0.674
     - 0.490
     - 1,640, 6
     - 0.530
   * - column to tap
     - ``clkinv_16``
     - 0.657
     - 0.483
     - 1,483, 5
     - 0.519
   * - tap to gate clone
     - ``clkinv_16``
     - 0.755
     - 0.635
     - 1,509, 29
     - 0.505
   * - gate clone to leaf buffer
     - ``sdlclkp_4``
     - 0.668
     - 0.044
     - 190, 2
     - 0.642
   * - leaf buffer to register
     - ``clkbuf_16``
     - 0.403
     - 0.092
     - 291, 15
     - 0.232

The trunk takes 2.1 to 2.8 ns to the tap outputs. Wire resistance is not
the cause: at the tree stage's met4 model a 2.8 mm run adds about 0.09 ns
of its own, and met5 has a ninth of met4's resistance at the same
capacitance, so a wider or higher trunk wire would save well under
0.1 ns. Each trunk level drives 0.45 to 0.65 pF, and the ``clkinv_16``
(0.7 ns/pF at ss with a 0.3 ns input slew, more with the 0.5 ns slews that
these loads cause) is the strongest clock cell of the library. About a
third of each column's load is the 0.038 pF inputs of the tap inverters;
the rest is wire, 0.15 pF/mm on both met4 and met5. The floorplan estimate
of 2.78 ns had counted the path's own wire only, not the side branches
that each level also drives.

Below the taps, a gate clone adds 0.67 ns and a cluster buffer 0.3 to
0.4 ns, and the leaf 0.3 to 0.4 ns. Balancing then delays every early
group to 0.1 ns short of the latest (1,537 delay buffers), so the
insertion delay is the latest group's arrival and the skew is whatever
the routed wires add to the balanced estimate. Run r05's tree stage,
after balancing, reported 3.85 ns; e02 measured 4.491 ns routed, so the
tree stage's estimate reads about 17% low.

Trials
------

Each trial changed the tree stage only and was judged by the latest
group's arrival before balancing, which sets the balancing target.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Groups
     - Latest before balancing (ns)
     - Mean tap-output arrival at the group drivers (ns)
   * - base
     - aadfa02 (clusters 32 and 400 um, leaves 32 and 300 um)
     - 620
     - 3.891
     - 2.50 to 2.56
   * - a
     - one gate clone for each gated leaf
     - 676
     - 3.766
     - 2.50 to 2.56
   * - b
     - gate clones drive up to 16 registers within 150 um directly
     - 997
     - 4.172
     - 2.52 to 2.60
   * - c
     - sibling inverters split trunk nets above 12 loads or 400 um
     - 620
     - 4.517
     - 3.27 to 3.37
   * - d
     - as c, above 8 loads or 300 um
     - 620
     - 5.516
     - 4.24 to 4.35
   * - e
     - as a, with leaves of at most 24 registers and 200 um
     - 883
     - 3.902
     - 2.52 to 2.60

Splitting the heavy trunk nets (c, d) made the taps faster but moved
their inputs onto the column nets, 0.038 pF each, and the columns became
the slow level. A gate clone that drives its registers directly (b) is
too weak at ss. A clone for each leaf (a) saves 0.125 ns, and tree e
spends that saving on leaves small enough for the tt clock-pin slew limit
(e02 had 660 pins over it, the worst at leaves spanning 200 to 300 um).
Tree e went into commit 446f08e and run r06.

What is left
------------

No tree built from this trunk meets 3.5 ns: the trunk alone uses 2.1 to
2.8 ns at ss on the estimate, the cells below it 0.7 to 1.1 ns, and the
routed tree reads 17% longer. The insertion delay target stays open with
the three attempts above (a per-leaf gate, direct gate drive, split trunk
nets) and the cause: every trunk level drives about 0.5 pF of wire and
inverter inputs from the library's strongest clock inverter. The clock
enters at the south-west corner by the requirements, so the path to the
far corner stays near 5.7 mm; what could still shorten the trunk's levels
is a floorplan change, such as taps that sit among their registers rather
than in fixed rows, which has not been tried.
