===========
Mirissa-OQU
===========

Mirissa-OQU is the occlusion query and visibility counter unit of the GPU's
raster back-end, closed as the ASAP7 hard macro ``mirissa_oqu`` at 1.06 GHz.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - `Specification <specification.html>`_
     - The design: data flow, pipeline, forwarding, merges, clocks and
       resets, memories, floorplan, power grid and timing budget
   * - `Interface <interface.html>`_
     - Ports, formats, registers, AHB behaviour, resets and ordering, as a
       testbench checks them
   * - `Integration notes <integration.html>`_
     - Hand-off views, clocks, resets, AHB window, scan and power for the
       GPU core
   * - `Physical design <physical.html>`_
     - Flow hooks, floorplan, macro and pin placement, power grid, clock
       tree plan, scan stitching and the floorplan check
   * - `Protocol and pipeline models <models.html>`_
     - Murphi models of the AHB crossing and the depth, merge and plane
       forwarding, what they found and what they leave out
   * - `Design review <design_review.html>`_
     - Review findings with their failing cases, fixes and tests
