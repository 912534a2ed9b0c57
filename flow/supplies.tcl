# cells added since the power grid join their supplies by the grid's own rules
global_connect
