// Vicosa-VMU kill and flush cases
