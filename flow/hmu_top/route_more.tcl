# Second detailed routing call

# The router ends a call after a few rounds that gain little. Over the crowded
# pin channel of the array's east column it stopped with 964 violations left,
# so a second call goes on from there with the same settings.
detailed_route {*}$::all_args
