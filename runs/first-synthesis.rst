First synthesis and sizing
==========================

The first synthesis took the whole RTL at 32 contexts through the flow's Yosys script with the approved cell list
(``make synth`` on the first complete RTL at 32 contexts, a working tree before the gearbox rework that was not committed as such). It counted far above the plan.

.. code-block:: text

      111226  3.7E+04 cells
       32015 9.34E+03   DFFHQNx1_ASAP7_75t_R
         279   73.221   ICGx1_ASAP7_75t_R
   Chip area for module '\contrail_pss': 37011.076820

The plan expected about 56,000 cells and 18,700 flops at 32 contexts. Per unit, mapped on their own with the same cell
list, the ingress gearbox came to 14,400 cells and 6,100 flops a copy (plan 6,000 and 3,600), and the egress head to
30,600 cells at 32 contexts and 19,400 at 16 (plan about 20,000 at 32). The gearbox carried three extra 512-bit
registers between the FIFO macros and the head, and a separate packing register.

What followed:

- ``NUM_CONTEXTS`` is set to 16, the value inside 16 to 32 that comes nearest 48,000 cells. Each context is worth
  about 700 cells in this egress, against the plan's 370.
- The gearbox was rebuilt: beats are written straight into the six word entries, the FIFO read data reaches the head
  register through one 2-to-1 mux, and the descriptor FIFO holds 8 descriptors. Mapped alone it came to 9,500 cells and
  4,270 flops a copy.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Contexts
     - Cells
     - Flops
     - Cell area (um2, macros aside)
   * - first synthesis
     - 32
     - 111,226
     - 32,015
     - 17,040
   * - after sizing and the gearbox rework
     - 16
     - see the placement record
     -
     -

The cell count is still well above the planned 48,000 and stands as an open item with its figure in the README.
