RTL timing work before the freeze (p-runs)
==========================================

The first full pass missed setup by 58 ps after routing, and by -310 ps at placement, where the flow has not yet
repaired timing. The worst groups were the tags' waiting counts (-310 ps), the lanes' results (-309 ps), the
decoder's cache write data (-303 ps), the footprint multiplier (-287 ps) and the packer's output register
(-238 ps). Each unit was restructured and placed on its own, with the committed RTL of the other units, on the
floorplan of the time. Figures are placed worst slack at SS in ps. Placement of nearly the same RTL moved a group
by up to 100 ps from run to run, so single figures rank changes only roughly.

.. list-table::
   :header-rows: 1

   * - Group
     - Before
     - After
     - Change
   * - ``u_tags.slot_waiting``
     - -310
     - -126 to -5
     - probe register with the 32 key compares, lookup a cycle later
   * - ``u_tags.u_miss_queue.used``
     - -284
     - +36
     - next free and next replay entries chosen a cycle ahead
   * - ``u_footprint.multiply``
     - -287
     - met
     - three carry-save stages in place of two
   * - ``u_decoder`` lane result
     - -309
     - -85
     - broadcast registered in each channel, four-cycle result loop
   * - ``u_decoder.cw_data``
     - -303
     - -84
     - pack register ahead of the output register, one-hot selects
   * - ``u_packer`` output register
     - -238
     - +25 to +66
     - 18 clock gates on ``!isect_valid || isect_ready`` in place of a 414-bit multiplexer
   * - freeze copies (inputs)
     - -241
     - +86 to +202
     - set from the skid count only
   * - ``u_packer`` row stages
     - -157
     - +76 to +369
     - row bus registered as it arrives, rotated and aligned in two stages

Three cycles of the four that the plan left spare went to these stages, so a cached hit now takes 17 cycles
against the 18 allowed. Reset left the load enables of the decoder and took a local register in each large unit,
since the synchronized reset reached the far registers through 20 buffers (600 to 730 ps). The freeze now rises one
edge later after ``isect_ready`` falls, covered by a second skid entry.

Synthesis estimated the design at 0 to -3 ps while placement read -150 to -500 ps: it builds ripple adders where it
sees slack. A synthesis at high effort with a 10% late derate was tried once on the same RTL and placed worse
(-564 ps against -232 ps), so the default was kept.

Not closed at this point: the pre-decoder's items (-226 ps), the decoder's gather selects (-186 ps) and the tags'
probe compare (-174 ps in one run) at placement. Whether they close is decided after the flow's repair, in the
routed runs.
