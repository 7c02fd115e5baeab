# Clock target of the ECO replay_age

# The specification's skew limit stands, and the ECO aims below release 1.0's insertion delay
set skew_limit 0.6
set insertion_limit 3.40
