Integration notes for mlse_top
==============================

``mlse_top`` is the eight-lane MLSE equalizer of the receiver. It sits
between the eight ADC macros on its south side and the framer on its north
side. The eight copies of the hardened lane ``mlse_lane`` stand in one row
along the south edge, each straight above its ADC, and a strip along the
north edge holds the eight histogram SRAMs, the metric generator, the
register block and the framer output registers. The block has one supply
pair and one voltage domain.

These notes give what the chip needs to place, clock, power and test the
block. Every figure names the run that gave it (see ``runs/``). The figures
come from the release run ``release_run_2``, one ``make signoff`` on a clean
checkout of commit 15ca814. It built the lane ``lane_route_9``, byte for byte
the lane of the first release run, and the top ``top_route_6``, both with
spare cells, signed them off as ``lane_signoff_4`` and ``top_signoff_5``, and
ran the project's checks as ``checks_release_2``. Where the release run gave
no figure, the figure of an earlier run stands with that run's name. The
ports and their behaviour are specified in ``doc/interface.rst``, and the
budgets are derived in ``doc/plan.rst``.

Release 1.1 (``release_run_4``, commit 8cbb730: ``lane_route_11``,
``top_route_8``, ``lane_signoff_6``, ``top_signoff_7``,
``checks_release_4``) gates the lane's survivor registers in the RTL and
changes the lane's clock tree and repairs for power, with the same ports,
outline, pins, grid and constraints. Its figures stand beside 1.0's in
``doc/release_1.1.rst``, and the power table and the scan chains below
give 1.1. The other figures of these notes are those of 1.0. In 1.1 they
moved and stay within their limits: core_clk insertion at most 561.3 ps at
SS, skew 52.8 ps across the hierarchy and 1.7 ps among the lane pins,
capture spread 53.3 / 15.0 ps at SS / FF, adc_fclk insertion at most
301.5 ps.

Release 1.2 (``release_run_5``) adds the lane's output hold after an engine
overrun (``doc/interface.rst``, engine overrun and output hold) as a
metal-only ECO of 1.1's routed lane on its spare cells (``lane_eco_2``,
``runs/eco_lane.rst``). No cell is added, moved or resized, and only V1 to
M4 change, so the lane's outline, pins, grid, clock tree and M6 bands are
1.1's. The lane's LEF is 1.1's with its pins in another order. Its
timing views differ from 1.1's by 3.2 ps at most, in the clock-to-output
arc of ``tap_valid`` at SS, whose register's new input wires run beside its
output, by 1.2 ps in that of ``scan_out[0]`` and by under 0.5 ps in every
other table. Its figures stand beside 1.1's in ``doc/release_1.2.rst``.

Release 1.3 (``release_run_6``) keeps that lane and lays the top out again
from its repaired RTL (``doc/release_1.3.rst``): the register block's
accept rules, the epoch timer and the cfg reset at the AXI port. The top's
ports, outline, pins, grid, SRAM and lane places and the lanes' feed sites
are unchanged. In 1.3 core_clk insertion is at most 565.4 ps at SS, skew
56.0 ps across the hierarchy and 3.9 ps among the lane pins, and capture
and adc_fclk insertion are as in 1.1. ``make handoff`` hands off 1.3 into
``build/eco/handoff``, and its manifest names the release and layouts.

Hand-off views
--------------

``make handoff`` collects the views that the chip takes into one folder,
``build/eco/handoff``, from the final databases of both levels and the
sign-off run's extraction, and writes ``MANIFEST.tsv`` there: each file's sha256, the
layout run and commit that made it, the sign-off run that read the same
source, and what the file is for. ``runs/handoff.rst`` records the runs and
checks of the folder.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Files in the hand-off folder
     - View
   * - ``gds/mlse_lane.gds``, ``gds/mlse_top.gds``
     - layouts; the top with the lane's GDS merged and the SRAMs as the
       kit's black boxes
   * - ``lef/mlse_lane.lef``, ``lef/mlse_top.lef``
     - abstracts: pins, obstructions, and over every lane the M6 tracks
       that it leaves free for the top
   * - ``lib/mlse_lane_{slow,typical,fast}.lib``,
       ``lib/mlse_lane_shift_{slow,typical,fast}.lib``
     - the lane's timing views of each mode, from the routed lane and its
       extracted parasitics, one corner a session
   * - ``netlist/mlse_{lane,top}.v``, ``netlist/mlse_{lane,top}.pg.v``
     - routed netlists, without and with the physical-only cells
   * - ``spef/mlse_{lane,top}.{slow,typical,fast}.spef``
     - the parasitics that sign-off extracted from the final layouts
   * - ``sdc/mlse_{lane,top}.{func,shift}.{slow,typical,fast}.sdc``
     - constraints of each level, mode and corner that stand alone: the
       clocks, exceptions and port budgets that sign-off used, with each
       port budget's reference register resolved on the routed clock tree
   * - ``capture/capture_lanes.{slow,fast}.{rpt,tsv}``
     - the capture report of every placed lane, from the top's ports
   * - ``check/``
     - the hand-off SDC check of each level, mode and corner, and
       ``liberty_compare.txt``, the summary of the lane's views against flat
       timing (``make model-check-lane``)

The committed sources of these views are ``constraints/mlse_{lane,top}.{func,shift}.sdc``
(which source the sign-off command's helper for the port budgets), the
final folders ``build/{lane,top}/final`` of ``make layout-lane`` and ``make
layout-top``, the lane views of ``make views-lane``, the framer arrival
report of ``make framer-arrival-top`` (``build/top/final/framer_arrival.rpt``)
and the scan chain lists ``build/{lane,top}/final/*.chains.tsv``.

The chip times the top with the lanes from their timing views of the same
mode, or flat from the netlists and parasitics of both levels.

Timing the hand-off in OpenSTA
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's integrated clock gates (``ICGx*``) carry two falling arcs from
CLK to GCLK under a ``when`` condition on ENA and SE, and one plain arc with
the rising and falling tables. OpenSTA 3.1.0 takes the plain arc for the
default of the conditional ones and turns it off once case analysis makes a
condition true. In shift, ``scan_mode`` holds every gate's SE at 1, so the
gates then pass no rising edge and every register behind them has no clock,
without a warning: 11,184 endpoints in the lane and 312 at the top with the
kit's files. The project's checks and the hand-off check therefore read
run-time copies of the kit's sequential files in which these arcs have no
condition (``scripts/checks/icg_arcs.py``); no table changes, and in func,
where no condition is constant, they time as the kit's files. A chip timer
that reads the kit's files must do the same, or it leaves those registers
untimed in shift.

Outline and placement
---------------------

The figures below are those of the routed top ``top_route_6`` and the
routed lane ``lane_route_9``. Coordinates are in um from the lower left
corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Figure
     - Run
   * - Top die
     - 727.488 x 193.860
     - ``top_route_6``
   * - Lane outline
     - 86.400 x 167.040
     - ``lane_route_9``
   * - Lane L (``u_lane_L``, L = 0 to 7), lower left corner, orientation N
     - x = 91.584 L, y = 2.304
     - ``top_route_6``
   * - Channel between neighbouring lanes
     - 5.184
     - ``top_route_6``
   * - ADC port buffer band, below the lanes
     - y = 0 to 2.304
     - ``top_route_6``
   * - SRAM of lane L (``g_hist[L].u_hist.u_sram.u_ram``, 16.72 x 21.6)
     - y = 170.448, FN for lanes 0 to 3 and N for lanes 4 to 7
     - ``top_route_6``

The ADC of lane L must face the span x = 91.584 L to 91.584 L + 86.4 of the
south edge, where its 66 pins lie. The framer faces the north edge. The
outline, the lane and SRAM positions, every pin below and the supply straps
are the same as in ``top_route_5`` and in the layouts before the spare
cells, which were added at placement.

The seven channels hold the 14 branch buffers of the core_clk H-tree and no
other logic cell, besides tap and fill cells (floorplan check of
``checks_release_2``). From the tree stage on, 49 hard placement blockages
close every part of a channel but its branch buffers, so that the repairs
after the tree cannot place cells there. The final stage takes them off
before the fill, so the final DEF holds no placement blockage
(``top_route_6``).

Pins
~~~~

Every signal pin is on M5. South pins are 0.144 um long and north pins 0.48
um. Each ADC pin stands straight below the lane pin that it feeds, so the
south pins of lane L are those of the lane shifted by 91.584 L.

.. list-table::
   :header-rows: 1
   :widths: 30 10 40 20

   * - Pins
     - Edge
     - x of the pin centre
     - Run
   * - ``adc_data_L[j]``, j = 0 to 31
     - south
     - 91.584 L + 15.564 + 0.864 j
     - ``top_route_6``
   * - ``adc_fclk_L``
     - south
     - 91.584 L + 43.212
     - ``top_route_6``
   * - ``adc_data_L[j]``, j = 32 to 63
     - south
     - 91.584 L + 15.564 + 0.864 (j + 1)
     - ``top_route_6``
   * - ``adc_rst_n_L``
     - south
     - 91.584 L + 12.108
     - ``top_route_6``
   * - ``frm_data_L``, ``frm_valid_L`` of lanes 0 to 7
     - north
     - 27.036 to 75.228, 118.620 to 166.812, 210.204 to 258.396, 290.700
       to 327.564, 411.660 to 448.524, 484.956 to 533.148, 576.540 to
       624.732, 668.124 to 716.316
     - ``top_route_6``
   * - ``scan_in``, ``scan_out`` bits 8L to 8L+7 of lanes 0 to 7
     - north
     - 17.820 to 26.460, 109.404 to 118.044, 200.988 to 209.628, 281.484
       to 290.124, 402.444 to 411.084, 475.740 to 484.380, 567.324 to
       575.964, 658.908 to 667.548
     - ``top_route_6``
   * - AXI4-Lite, ``cfg_clk_out``, ``core_clk``, resets, scan controls and
       ``scan_in``, ``scan_out`` bits 64 to 67
     - north
     - 328.140 to 401.868, ``core_clk`` at 365.004
     - ``top_route_6``

The north edge holds 777 pins at a pitch of at least 0.576 um and the south
edge 528. The supply pins are the M9 straps (see Power).

Lane floorplan
~~~~~~~~~~~~~~

.. figure:: pictures/mlse_lane_units.png
   :width: 60%

   Placed cells of the routed lane ``lane_rebuild``
   (``build/lane/final/mlse_lane.def``), drawn by ``make
   picture-units-lane``. Registers take the colour of their unit, as the key
   on the right gives: capture row pink, FIFO green, distributor orange,
   engines yellow, table aquamarine and reassembly blue. All other cells are
   grey, because synthesis keeps the unit in register names only.

The capture row lies along the south pins with the FIFO above it, and the
reassembly sits below the north pins. The 13 engines are not in the two
columns of the plan. Fencing them there failed detailed placement
(``runs/lane_engine_columns.rst``), so the placer spreads each engine over
most of the lane's height, and the table registers form a ring around the
central lookup logic. Of the 7,299 unnamed cells in the centre of the lane
(x 20 to 65 um, y 60 to 110 um), connections to table registers outnumber
those to engine registers about five to one. That count was made once on the same DEF
and is not a committed check. The picture and the count were not made again
on ``lane_route_9``.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells for a fix in metal alone, as
``doc/plan.rst`` gives (Spare cells). Each group holds two inverters, a NAND2,
a NOR2, an AOI22, a buffer, two scan flops and a tie cell, with every input
tied low and every output open. The flops take core_clk at its root and are
in no scan chain. Release 1.2 uses eight cells of five lane groups for the
output hold: the flop and the AOI22 of ``spare_1_2``, the buffers of
``spare_1_4`` and ``spare_0_6``, and a NAND2 and an inverter of each of
``spare_2_8`` and ``spare_1_7`` (``runs/eco_lane.rst``). The hold flag is
therefore outside the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Level
     - Groups (cells)
     - Run
   * - Lane, over the core above the capture rows
     - 36 (324), named ``spare_C_R_N``
     - ``lane_route_9``
   * - Top, in the strip between the SRAM halos
     - 8 (72), named ``spare_C_R_N``
     - ``top_route_6``

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Layer
     - Lane
     - Top
     - Chip
   * - M1, M2
     - rails and signals
     - rails and signals
     - none over the block
   * - M3, M4
     - signals
     - signals
     - none over the block
   * - M5
     - signals, pins, supply straps
     - signals, pins, supply straps over the SRAMs
     - none over the block
   * - M6
     - signals and supply pins, but one track in three kept free
     - signals, H-trees and supply straps over the SRAMs, over the lanes
       only in the kept bands
     - the free kept bands (below)
   * - M7
     - none
     - signals, supply straps dropping onto the lanes
     - none over the block
   * - M8, M9
     - none
     - supply mesh only, supply pins on M9
     - the space between the block's straps, and the bumps

The lanes route from M2 to M6 and the top from M2 to M7. Sign-off found no
net above M6 in the lane (``lane_signoff_4``) and none above M7 in the top
(``top_signoff_5``). Chip wires in the
space left on M8 and M9 over the block are not in any analysis of the block.

Kept M6 bands
~~~~~~~~~~~~~

The lane keeps 30 of every 90 M6 tracks free over its whole width, in one
band between each pair of its M6 straps. The bands carry the top's core_clk
H-tree and are meant for the ADC calibration buses. The lane abstract shows
them as gaps in its M6 obstruction.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Figure
     - Run
   * - M6 track pitch, first track
     - 0.064 um, y = 0.016 in the lane
     - ``lane_route_9``
   * - Band k (k = 0 to 28) in lane coordinates
     - y = 1.920 + 5.76 k to 3.808 + 5.76 k
     - ``lane_route_9``
   * - Band k in top coordinates, over every lane
     - y = 4.224 + 5.76 k to 6.112 + 5.76 k
     - ``top_route_6``
   * - Tracks kept
     - 870 of 2,610 (29 bands of 30)
     - ``lane_route_9``
   * - Bands used by top wires over the lanes and channels
     - bands 27 and 28 only (3 and 22 tracks over the lanes)
     - ``top_route_6``
   * - Bands free across the whole row of lanes and channels
     - bands 0 to 26 (810 tracks), y = 4.224 to 155.872
     - ``top_route_6``

The use of the bands was read once from the routed DEF of ``top_route_6``
and is not a committed check. In ``top_route_6`` no top wire on M6 lies over
a lane outside the bands. The wire that ``top_route_3`` ended 0.72 um inside
the west edge of ``u_lane_5`` is gone. The router's check against the lane
abstract reported no violation in the top in ``top_signoff_5``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 26 18 24 16

   * - Clock
     - Source
     - Frequency
     - Relation
     - Uncertainty, setup / hold (ps)
   * - ``core_clk``
     - chip PLL, pin ``core_clk``
     - 1.0625 GHz (941.176 ps)
     - main clock
     - 30 / 10
   * - cfg_clk
     - clock gate on the core_clk root, forwarded at ``cfg_clk_out``
     - 531.25 MHz
     - synchronous, 2:1 to core_clk
     - 40 / 10
   * - ``adc_fclk_L``
     - ADC of lane L, forwarded, both edges used
     - 322.265625 MHz (3,103.03 ps)
     - asynchronous to core_clk and to each other
     - 65 / 10
   * - ``scan_clk``
     - tester
     - 100 MHz
     - scan shift only
     - 65 / 10

The uncertainties are what the block assumed at its pins, for jitter and
for skew outside the block. Timing is signed off at SS (0.63 V, 100 C) for
setup and at SS and FF (0.77 V, 0 C) for hold, with 5% derating on cells
and wires.

Insertion delay
~~~~~~~~~~~~~~~

Insertion is the late arrival from the block's clock pin to the clock pins
of its registers, with extracted wires, from the project's clock report
(``make checks-top CHECK_STAGE=routed``) and the framer arrival report.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - From the pin to
     - SS (ps)
     - FF (ps)
     - Run
   * - Every core_clk register of both levels (96,074 with the spare flops,
       95,482 before them)
     - 473.1 to 532.0
     - 309.0 to 352.4
     - ``checks_release_2``
   * - The eight lane core_clk pins
     - 214.4 to 217.3
     - 147.2 to 149.9
     - ``checks_release_2``
   * - The 520 framer output registers (mean)
     - 487.3 to 520.2 (505.3)
     - 310.9 to 333.7 (324.0)
     - ``top_route_6``
   * - The SRAM clock pins
     - 509.1 to 528.8
     - 326.7 to 339.6
     - ``checks_release_2``
   * - The cfg_clk registers, mean
     - 495.0
     - 294.9
     - ``top_signoff_5``
   * - The adc_fclk registers of every lane, from ``adc_fclk_L``
     - 249.9 to 297.7
     - 149.7 to 164.5
     - ``checks_release_2``

The limits are 595 ps for core_clk and 350 ps for adc_fclk at any register.
The eight lanes give the same adc_fclk figures to 0.1 ps. The framer output
registers are dealt with under Framer outputs.

The lane's own sign-off (``lane_signoff_4``, func, SS) gives a mean core_clk
arrival of 251.4 ps from the lane pin, a clock skew of 46.6 ps and a port
skew of 36.4 ps at the adc_fclk port registers.

In the lane, the 40 ``u_table.pending_row`` registers of the table port take
core_clk later than their neighbours, through one SLVT ``BUFx2`` on each of
their 10 leaf nets. The input budget of ``tbl_wr_level`` counts from the mean
register arrival, and without the buffer these registers fell at the early
end of the tree and missed setup (``runs/spare_cells.rst``). The latest of
them, ``pending_row[29]``, is clocked at 283.3 ps against the mean of
251.4 ps at SS, a port skew of 31.8 ps within the limit of 47.1 ps, and the
lane's worst setup path, +15.3 ps at SS, runs from this port into them
(``lane_signoff_4``). The table port is driven by the metric generator inside
the block, so the chip sees none of this.

What the chip delivers
~~~~~~~~~~~~~~~~~~~~~~

- ``core_clk`` goes to one pin at the centre of the north edge. The block
  balances its own tree from there, so the chip's insertion to the pin is
  free. The framer's receiving registers must be clocked at the chip's
  insertion to the ``core_clk`` pin plus the framer output arrival of the
  table above, at each corner.
- Jitter at the ``core_clk`` pin, and any skew between that pin and the
  framer's registers beyond the arrival band above, must fit in the block's
  30 ps setup and 10 ps hold uncertainty.
- ``adc_fclk_L`` comes straight from ADC L with no chip tree. Its wire from
  the ADC must match those of the 64 data bits of the lane, so that the data
  window of the ADC holds at the block's pins.
- ``scan_clk`` must be held low in functional mode, and ``core_clk`` and
  every ``adc_fclk_L`` must be stopped low during scan shift, as the
  constraints of both modes assume.
- Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output
  with a 10 fF load. A weaker driver or a larger load is outside what was
  signed off.

Interfaces
----------

ADC capture
~~~~~~~~~~~

Each lane takes 64 data bits on both edges of its forwarded clock, centre
aligned, with a unit interval of 1,552 ps. At the block's pins the data must
be valid from 600 ps before to 600 ps after every edge of ``adc_fclk_L``.
The constraints give this as an input delay of 600 ps minimum and 952 ps
maximum on both edges, counted from the clock at the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, every lane, from the top's ports
     - SS (ps)
     - FF (ps)
     - Run
   * - Spread of clock minus data arrival over 64 bits and both edges
     - 55.7
     - 16.0
     - ``checks_release_2``
   * - Setup slack
     - 658.4
     - 615.9
     - ``checks_release_2``
   * - Hold slack
     - 318.0
     - 440.8
     - ``checks_release_2``

The spread limit is 120 ps. The figures come from the capture report of the
top (``capture_lanes.{slow,fast}.rpt``), which times all eight placed lanes
flat, with each lane's own netlist and parasitics, from the top's ports
``adc_data_L`` and ``adc_fclk_L``. The ``BUFx4`` port buffer of the band and
the top's wires are therefore inside them. The report fails a lane unless
every data path of every bit and edge starts at its port and passes exactly
one port buffer before the lane, and every clock path starts at
``adc_fclk_L``. Timed alone from its own pins, the lane gives a spread of
46.7 ps at SS and 14.9 ps at FF (``checks_release_2``), so the band and the
top's wires add 9.0 ps and 1.1 ps. The capture figures are the same as on
``top_route_5``.

The ADC clock may stop after a falling edge and start again without losing
a sample (``doc/interface.rst``). The testbench ran the lanes with the ADC
clock 100 ppm fast and one lane 1.8% fast. A lane decides correctly up to an
ADC period 2.11% short of the nominal (``doc/plan.rst``). Beyond that it sets
``sts_overrun`` and presents wrong blocks until it is reset.

Framer outputs
~~~~~~~~~~~~~~

Each lane's 64 decisions and its valid leave through one core_clk register
in the strip, next to their pins. The outputs have 400 ps of output delay and 0 ps of minimum delay,
counted from the mean core_clk arrival at the framer output registers, and
the framer's receiving registers must be clocked at that arrival, within the
band below. The figures are the late arrivals at the 520 output registers,
with the top's extracted wires. They were made on ``top_route_6`` by ``make
framer-arrival-top``, which is not part of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Minimum arrival (ps)
     - Maximum arrival (ps)
     - Mean arrival (ps)
     - Run
   * - SS, 0.63 V, 100 C
     - 487.3
     - 520.2
     - 505.3
     - ``top_route_6``
   * - FF, 0.77 V, 0 C
     - 310.9
     - 333.7
     - 324.0
     - ``top_route_6``

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Sign-off slack at the framer outputs
     - Figure
     - Run
   * - Output setup, worst (SS)
     - +207.9 ps at ``frm_data_4[47]``
     - ``top_signoff_5``

Register port
~~~~~~~~~~~~~

The AXI4-Lite slave runs on cfg_clk, and its master is clocked by
``cfg_clk_out``. Inputs and outputs each get 940 ps of the 1,882.353 ps
cfg_clk period, with a minimum of 0 ps, counted from the edge at the
``cfg_clk_out`` pin.

- Delay that the chip adds from ``cfg_clk_out`` to the master's registers
  counts against the master's 940 ps on the inputs of the block.
- The outputs are held to a minimum delay of 0 ps after the ``cfg_clk_out``
  edge at the pin, with the hold margin below. A master whose registers are
  clocked later than the pin by more than that margin less their own hold
  time needs hold delay on the chip's side.
- ``cfg_clk_out`` rises with core_clk every second cycle. Its phase is set
  when the core reset releases, which can lengthen one of its periods by one
  core_clk cycle. It toggles in every reset.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Sign-off slack at the AXI port
     - Figure
     - Run
   * - Output hold, worst (FF)
     - +11.9 ps at ``axi_awready``
     - ``top_signoff_5``

Resets
~~~~~~

The three resets are active low. Each is asserted asynchronously and
released through a synchronizer in its own domain, and each may be asserted
alone while the other domains run. In scan shift every synchronized reset is
held inactive.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect, and what the chip must observe
   * - ``core_rst_n``
     - Resets every core_clk register of both levels and both sides of every
       FIFO. The tables return to the default and the histograms are swept
       (128 words, ``STATUS.sweeping``). The register block keeps its values
       and answers core accesses as the ``core_rst_n`` row of Resets in
       ``doc/interface.rst`` gives.
   * - ``cfg_rst_n``
     - Resets the register block. From the second cfg_clk rising edge after
       the pin falls the AXI port's ready and valid outputs are low, so it
       takes no transfer from the third edge on and drives no response until
       the register block has left reset. A transfer taken at the first or
       second edge gets no response. The core goes on with the default
       configuration. The first access after the release is served.
   * - ``adc_rst_n_L``
     - Resets the capture and FIFO of lane L and, through a synchronized
       request, its core-side datapath. ``frm_valid_L`` stays low until the
       lane restarts, and symbol counting starts again. The lane's table,
       the histograms, the generator and the other lanes go on. The
       assertion acts with ``adc_fclk_L`` stopped. The core-side datapath
       leaves reset within six core_clk cycles of the release, whether or
       not ``adc_fclk_L`` runs (``sts_reset`` low, ``tbl_ready`` high), and
       capture leaves reset on the clock's edges. The same holds for a lane
       whose ADC clock is idle when ``core_rst_n`` is released.

Sequencing:

- The ports are bounded inside the block (941 ps to the top's
  synchronizers, 470 ps to the lane pins) and have no hold check, so the
  chip needs no timing on them.
- ``core_rst_n`` must be released once with ``core_clk`` running before the
  AXI port is used, because that release sets the phase of cfg_clk.
- Symbol 0 of a lane is the first sample of the word taken on the third
  rising edge of ``adc_fclk_L`` at which both ``adc_rst_n_L`` and
  ``core_rst_n`` are seen high. Where the chip needs that edge defined, both
  resets must change at least 100 ps away from a rising ``adc_fclk_L`` edge.
- After an ADC or core reset is asserted, a word of the old stream may still
  appear on the first three core_clk edges.
- Taps that arrive during the histogram sweep after a core reset are not
  counted.

The testbench starts the block with all clocks running and all resets low
for 16 core_clk cycles, releases ``cfg_rst_n``, then ``core_rst_n`` two
cycles later and the ADC resets last. No other start-up order was
simulated. Each reset alone in traffic is a run of the testbench
(``adc_reset``, ``core_reset``, ``cfg_reset``). All three passed in
``lane_signoff_4``, on the RTL and with the lane's synthesized and routed
netlists in the top, and in ``top_signoff_5`` on the top's own netlists.
``doc/verification.rst`` says what each run checks.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on its M9
straps. The lane grid has M1 and M2 rails and M5 and M6 straps, and its
supply pins are its 28 M6 strap pairs. The top adds M7 straps that drop onto
the lanes' M6 straps, and an M8 and M9 mesh.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 18

   * - Straps
     - Position (VSS lies 2.8 um beyond VDD on M8 and M9)
     - Width (um)
     - Run
   * - M9, 32 pairs, vertical, full height
     - VDD at x = 10.048 + 22.896 k, k = 0 to 31
     - 1.6
     - ``top_route_6``
   * - M8, 17 pairs, horizontal, full width
     - VDD at y = 4.63 + 11.52 k, k = 0 to 16
     - 1.6
     - ``top_route_6``
   * - M7, 8 pairs over each lane and one in each channel
     - VSS 1.088 um east of VDD
     - 0.544
     - ``top_route_6``
   * - Lane M6, 28 pairs
     - VDD at y = 6.096 + 5.76 k in the lane, VSS 0.384 um above
     - 0.288
     - ``lane_route_9``

Feed points
~~~~~~~~~~~

The IR analysis of the top assumed 128 VDD and 128 VSS bumps of 16 um, in 8
rows of 32 at a pitch of 22.896 um, VDD and VSS alternating like a
checkerboard. Each bump feeds its own M9 strap at 8 points 2 um apart, 1,024
points for each net (``signoff/mlse_top.bumps.toml``, written by ``make
bumps-top`` from the placed top). Row r is centred at y = 11.448 + 22.896 r,
and column k on the M9 pair k. A chip bump map that differs from this needs
the analysis run again.

The lane's analysis is fed where the top's M7 straps drop onto the lane:
at the sites of the top's M6 to M7 vias on the lane's M6 supply pins, 224
for VDD and 224 for VSS on its 28 strap pairs, 10.75 to 10.82 um apart along
a strap. The eight lanes have the same sites. They stand in
``signoff/mlse_lane.feeds.toml``, which ``make lane-feeds`` compares with
the routed top and which matches ``top_route_6``.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the 3% limit is split into 1.0% for the
lane and 2.0% for the top.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Level
     - VDD
     - VSS
     - Run
   * - Lane, fed at the 224 via sites of each net
     - 0.836% (5.85 mV)
     - 0.724% (5.07 mV)
     - ``lane_signoff_4``
   * - Top, fed at the bump points above
     - 1.557% (10.9 mV), at the SRAM of lane 0
     - 1.438% (10.1 mV), at the SRAM of lane 7
     - ``top_signoff_5``
   * - Sum of both levels
     - 2.39% (16.8 mV)
     - 2.16% (15.1 mV)
     - ``lane_signoff_4`` and ``top_signoff_5``

The percentages are those that sign-off gives, which are against 0.7 V (the
ratio of its mV and % figures). Against 0.63 V the larger sum is 2.7%,
still under 3%. The two analyses are separate, and no run analysed the
drop of both levels together.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off takes the activity of the testbench's ``workload`` run (eight lanes
at the line rate) and computes power at TT.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Part
     - 1.0 (mW)
     - 1.1 (mW)
   * - Eight lanes, from the lane's own run (22.74 and 17.07 mW each)
     - 181.9
     - 136.6
   * - Eight SRAMs, from the kit's Liberty view (3.0 mW each)
     - 24.0
     - 24.0
   * - Eight SRAMs at the specification's 1.5 mW each
     - 12.0
     - 12.0
   * - The top's own cells
     - 4.9
     - 4.8
   * - Whole block, as sign-off counts it
     - 222.7
     - 177.4
   * - Whole block with each SRAM counted at 1.5 mW alone
     - 198.8
     - 153.4

The 1.0 figures come from ``lane_signoff_4`` and ``top_signoff_5``, the 1.1
figures from ``lane_signoff_6`` and ``top_signoff_7``. The layout-only
attempt at 1.1 gave 213.8 mW as sign-off counts it (``top_signoff_6``).
Sign-off's macro share is the lanes, the SRAMs' Liberty power and a
further 12.0 mW, which is eight times the specification's 1.5 mW, so
sign-off counts each SRAM both ways. The last row counts the SRAMs as the
specification asks, at 1.5 mW each, and is derived from the rows above.

Test
----

Scan is shift only. In shift mode ``scan_mode`` and ``scan_en`` are high,
every clock root of both levels takes ``scan_clk``, and every register is in
a chain except the synchronizer stages and the cfg_clk enable toggle. There
is no timed capture mode.

.. list-table::
   :header-rows: 1
   :widths: 22 15 15 28 20

   * - Chains (ports ``scan_in[n]``, ``scan_out[n]``)
     - Clock in function
     - Length (flops)
     - Polarity and edge order
     - Run
   * - n = 8L, chain 0 of lane L
     - ``adc_fclk_L``
     - 1,161
     - inverting, with the 64 falling-edge capture registers first
     - ``lane_route_11``
   * - n = 8L + c, c = 1 to 6, chain c of lane L
     - ``core_clk``
     - 1,678
     - not inverting
     - ``lane_route_11``
   * - n = 8L + 7, chain 7 of lane L
     - ``core_clk``
     - 1,679
     - inverting
     - ``lane_route_11``
   * - n = 64
     - ``core_clk``
     - 493
     - inverting
     - ``top_route_8``
   * - n = 65 to 67
     - ``core_clk``
     - 494
     - not inverting
     - ``top_route_8``

In release 1.0 (``lane_route_9``) chains 1 to 7 of a lane held 1,667 flops
each and inverted; the 78 registers that 1.1 adds to each lane for its
survivor gates changed their lengths and so the polarity of chains 1 to 6.
A full load takes 1,679 ``scan_clk`` cycles. In each cycle the rising edge
shifts the rising-edge registers and the falling edge, half a period later,
the falling-edge registers at the head of each chain 8L, so every chain moves
one bit per cycle. Polarity is counted from ``scan_in`` to ``scan_out``. The
ASAP7 scan flip-flops have only an inverting output, so a chain of odd length
inverts. The spare flops are in no chain, so the chains are those of the
layouts before the spare cells.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Pin
     - Function
     - Shift
     - Timing in shift
   * - ``scan_mode``
     - 0
     - 1, static
     - held by case analysis
   * - ``scan_en``
     - 0
     - 1
     - held by case analysis, buffered through a tree
   * - ``scan_clk``
     - held low
     - 100 MHz
     - 65 / 10 ps uncertainty
   * - ``scan_in``, ``scan_out``, all other ports
     -
     -
     - 0 to 3,000 ps of the period outside the block, from the ``scan_clk``
       edge at the pin

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Shift timing
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Run
   * - The top's own timing, lanes by their views of both modes
     - +442.8
     - +15.1
     - ``top_signoff_11``
   * - Flat timing through the lanes, registers behind the clock gates
       timed
     - +524.2
     - +10.3
     - ``checks_release_7``

The lane's flops take ``scan_clk`` at the lane's own ``scan_clk`` pin in
shift, and only the shift view has those arcs. The sign-off command and the
router's timer take one view of a block a corner for every mode, so the
top's sign-off, and its layout from the clock tree on, read a view of each
corner that holds the func view and the shift view's ``scan_clk`` arcs in
one cell (``flow/top/lane_view.py``). ``scan_clk`` is held low in func, so
those arcs time nothing there. In shift they time the lanes' ``adc_data``,
``scan_in`` and ``scan_out`` pins, 528 endpoints that the func view leaves
without a check, and the func view's arcs against ``core_clk`` are timed
too. A chip that times the block with one view a mode takes the lane's func
and shift views, as the hand-off SDC check does (``runs/handoff.rst``). The
shift view carries the func view's reset arcs.

The scan shift simulation (``make scan-shift-lane``, ``make
scan-shift-top``) shifted walking ones, walking zeros, alternating bits and
two random fills through every chain of the routed netlists, and compared
``scan_out`` cycle by cycle with the chain lists.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 20 20

   * - Scan shift run
     - Chains
     - Flops
     - Flops read back
     - Netlists
   * - ``scan-shift-lane``
     - 8, all passed
     - 12,908
     - all
     - ``lane_route_11``
   * - ``scan-shift-top``, the top's own chains
     - 4, all passed
     - 1,975
     - all
     - ``top_route_8``
   * - ``scan-shift-top``, every chain through the lanes
     - 68, all passed
     - 105,239
     - none, judged at ``scan_out``
     - ``top_route_8``, ``lane_route_11``

The runs read the chain lists that the layout writes
(``build/lane/final/mlse_lane.chains.tsv``,
``build/top/final/mlse_top.chains.tsv``), and every chain passed in the
release runs of 1.0 (``checks_release_2``) and 1.1 (``checks_release_4``). The runs did not cover:

- delays, since the simulation has none;
- the capture cycle, or any ATPG pattern;
- the resets held asserted;
- reading the lane flops back through the top, which the lane run does on
  the same netlist.

Estimates
---------

These figures rest on an abstract, a typical-only model or a sample, and
are estimates:

- The SRAM ``fakeram7_128x64`` has a typical-only timing view (0.7 V, 25 C),
  which the constraints derate by 10% at SS and FF. Every path to or from an
  SRAM, and the SRAM clock pin arrivals, are estimates.
- The SRAM has no layout in the kit. The top's GDS streams each SRAM as an
  empty cell, as a stock block streams the kit's memories, and sign-off takes
  it as a black box drawn from its LEF pins and supply rails. DRC and LVS see
  only its pins, and sign-off counts no marker that lies inside a black box's
  pin on the marker's layer. ``top_signoff_3`` failed on 418 M4.S.2 markers
  at the SRAM pins. In the 75 windows that a stopped DRC run checked on
  ``top_route_4``, such markers lay inside the SRAM's M4 pins
  (``runs/spare_cells.rst``). ``top_signoff_4``, the first whole top run
  with the SRAMs streamed this way, and ``top_signoff_5`` found no marker
  beyond the stock rules.
- The SRAM power is what its Liberty view and the specification state, with
  no activity of its own.
- DRC ran on a sample of 10 um windows: 36 of 153 in the lane
  (``lane_signoff_4``) and 292 of 1,460 at the top (``top_signoff_5``).
  With two more draws each, which pass, 84 of the lane's windows (54.9%) and
  595 of the top's (40.8%) were checked (``runs/drc_draws.rst``).
- LVS traces metal and vias to the cells' pins. The kit has no LVS deck, so
  no device was extracted, and the top sees the lane and the SRAM only at
  their pins.
- The top's sign-off timing reads each lane from its Liberty view. Only the
  flat timing and the capture report of ``checks_release_2`` read the lanes'
  own netlists and parasitics.
- Compared at every lane pin, the lane's views of both modes show no slack
  more than 5 ps better than flat timing, at SS and FF (``make
  model-check-lane`` on ``lane_route_9``, ``top_route_6`` and the views of
  commit 69d3cd2, ``runs/lane_model_check.rst``). The reset pins' arcs come
  from a view with ideal clocks, since their bound ignores clock latency, and
  in shift, where the paths end at the synchronizers' bypass gates, the
  shift views carry the func arcs, which are 28 to 79 ps pessimistic there.
  The flat side of that comparison reads the far-side pins' slack property,
  which was compared with a path search at one pin only. The comparison
  bounds only optimism: on the layouts of release 1.3.1 the shift view's
  hold at the scan pins at FF is up to 5.4 ps below flat timing
  (``runs/handoff.rst``).
- The kit has one set of extraction rules, so the SS and FF timing read the
  same parasitics.
- Power comes from a simulation without cell delays, so glitch power is left
  out.
- The lane's IR drop is fed at the top's via sites as ideal sources, so the
  drop in the top's grid above them is not in it. The two analyses are
  separate, and the top's IR drop rests on the assumed bump map above.
