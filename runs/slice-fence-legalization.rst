Slice placement: fences and the detailed placer
===============================================

Run ``slice-place-2`` was the first with the compare fences. Global placement
and repair finished, and detailed placement stopped::

  Rip-up and replace Failure:      118
  Total Placement Failures:        118
  [INFO DPL-0034] Detailed placement failed on the following 118 instances:
  [INFO DPL-0035]  place3489
  [ERROR DPL-0036] Detailed placement failed.

Every failed cell was a buffer that timing-driven global placement had added
(``place*``) and left inside a channel. Such buffers join no group, the
detailed placer keeps cells without a group out of a fence, and the fence
covers the channel's whole row width, so the nearest legal row lay below the
SRAMs, out of the placer's reach.

The fences are needed only to steer global placement. The hook after global
placement (``after_global_place.tcl``) now removes the groups and regions
once the chains are stitched, and the later steps legalize and repair
without them. Run ``slice-place-3`` then placed every cell, with 2,459 cells
in the channels. The top's station and line-register fences get the same
treatment, because their channels are also fenced wall to wall.

==============================  ==============  ==============
figure                          slice-place-2   slice-place-3
==============================  ==============  ==============
detailed placement failures     118             0
stage reached                   3_4 resized     3_place
==============================  ==============  ==============
