# A bad input for make check-v1-guards-faults: the guard boxes of flow/detail_route.tcl with the box beside the CLK
# pin's V1 at x 0.936 um left out, which the check must find missing.
set guard_boxes {
  {1.665 0.178 1.699 0.196}
  {0.282 0.171 0.312 0.189} {2.286 0.171 2.316 0.189} {0.296 0.135 0.315 0.153}
}
