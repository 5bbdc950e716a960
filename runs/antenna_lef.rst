=====================================================================
Antenna data in the abstracts
=====================================================================

The tile's abstract had no antenna area on its pins, so neither the top's
router nor sign-off's ``antenna`` check could judge a net that crosses a
tile edge. Sign-off noted on the top: "not checked, for want of
ANTENNAGATEAREA in the LEF: the inputs of acq_tile". The strict run of the
kit's deck (``make antenna-strict``) stood in for it.

Change
======

``flow/common/lef_antenna.py`` runs in the views stage of each level, after
``write_abstract_lef``. It opens the level's routed database, follows the
net behind every signal pin to the cell and macro pins on it, and sums the
antenna areas of their own LEF: ANTENNAGATEAREA of every sink and
ANTENNADIFFAREA of every driver or diode. The kit's cells give both on
Metal1. The sums are written into the pin's block on the layer of the pin's
shapes, because a wire of the level above reaches the gates only through
that layer. The script fails if an input pin has no gate area, an output
pin has no diffusion area, or a pin of the database is missing from the
abstract. It also writes the sums as a table beside the abstract
(``acq_tile.lef.antenna.csv``).

On the tile rebuilt from commit 04b6844's flow, the abstract carries gate
area on all 74 inputs and diffusion area on all 72 outputs (146 pins).

Hand count
==========

Three pins were counted by hand from the tile's routed netlist
(``6_final.v``) and the kit's cell LEF, as the table below shows. Each
matches the script's figure.

.. list-table:: Antenna areas counted by hand on the tile
   :header-rows: 1

   * - Pin
     - Cells on its net in ``6_final.v``
     - Kit LEF
     - Hand count
     - Abstract
   * - ``clk_core`` (input, Metal2)
     - ``clkbuf_0_clk_core`` and ``clkbuf_regs_0_clk_core``, both
       ``sg13g2_buf_16``, pin A
     - ANTENNAGATEAREA 1.4508 on A
     - 2 x 1.4508 = 2.9016 um2 gate
     - ANTENNAGATEAREA 2.9016 LAYER Metal2
   * - ``scan_en`` (input, Metal2)
     - ``input4764``, ``sg13g2_buf_16``, pin A
     - ANTENNAGATEAREA 1.4508 on A
     - 1.4508 um2 gate
     - ANTENNAGATEAREA 1.4508 LAYER Metal2
   * - ``bc_out_cfg_data[0]`` (output, Metal3)
     - ``output4773``, ``sg13g2_buf_8``, pin X
     - ANTENNADIFFAREA 2.8272 on X
     - 2.8272 um2 diffusion
     - ANTENNADIFFAREA 2.8272 LAYER Metal3

The top flow read the annotated abstract from the views stage on, so its
router's antenna repair now sees the tile inputs as well. On the rebuild
with it, the top's detailed route ended with "route: 1 antenna rounds, no
violation" (``6_route.log``).
