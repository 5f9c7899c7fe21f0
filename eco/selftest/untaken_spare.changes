# Broken change list for the stage's self-test: it joins a spare that no line takes
net eco_selftest
join spare_logic_16_1_INVx2/Y eco_selftest
