==================================
Run 4: supply check in CI
==================================

The CI check after global placement of ``ifp_port`` failed on its first run::

   FAIL 1742 supply pins unconnected
   [ERROR PSM-0069] Check connectivity failed on VSS.

The flow connects the placer's buffers to the supplies only at its final
report, and ``pdngen`` drops the vias of the bottom VSS rail at the die edge
(PDN-0195). The core was inset from the die by 0.432 um and 0.54 um, and
``global_connect`` now runs after global placement, resizing and detailed
placement. The check then passed, and it was seen to fail on a database with a
macro moved off its legal position.
