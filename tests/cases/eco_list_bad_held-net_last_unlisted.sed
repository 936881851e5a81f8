# The last changed net left off the list
$d
