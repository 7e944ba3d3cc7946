# A lane relation of 1 ps, which no lane meets.
set relation_limit 1.0
