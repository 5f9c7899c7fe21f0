# Broken change list for the stage's self-test: it takes a spare that does not exist
take spare_logic_30_1_INVx2
