# Knysna-RP reference model
