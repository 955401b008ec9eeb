# Options that only laypnr takes, sourced by the layout scripts that name them

# Channel protection ECO, hold repair
# laypnr pads ends that meet the hold margin narrowly, on top of the margin, for coupling
# and variation. The ECO's margin already covers the extraction against sign-off's, and
# its cell count is bounded, so only ends under the margin are repaired.
set eco_hold_repair_options {-hold_missed_only}
