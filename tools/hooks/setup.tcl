# placement and repair effort for every stage
set_effort normal
