# Lane hierarchy

# Mark every lane to be kept, and stop if there are not four
select -assert-mod-count 4 dru_lane*
setattr -mod -set keep_hierarchy 1 dru_lane*
