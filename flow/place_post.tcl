# Buffers added by repair_design come without supply connections, which the
# flow otherwise makes only in the final report. They are tied here, ahead of
# the placement check.
global_connect
