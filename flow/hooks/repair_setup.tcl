# Setup repair on the placement

# Repair setup here so that placed timing is judged after sizing, as the
# clock tree stage will; hold waits for the tree. The worst tenth of the
# endpoints and a bounded number of moves keep the stage short, since paths
# that the logic makes too long do not close here anyway.
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 400 \
  -skip_last_gasp -verbose
